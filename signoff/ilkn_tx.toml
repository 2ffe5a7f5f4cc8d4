include = "signoff/ilkn_tx.limits.toml"
design = "design.json"

[files]
synth = "build/ilkn_tx/1_synth.v"
odb = "build/ilkn_tx/6_final.odb"
gds = "build/ilkn_tx/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilkn_tx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilkn_tx.shift.sdc"]

# supplies
# the block is fed from bumps at a 50 um pitch for each rail, VDD and VSS staggered by 25 um in both
# directions, each bump landing on the M9 strap of its rail beneath it
[power]
sources.VDD = [
  ["M9", 18.66, 25.0], ["M9", 68.66, 25.0], ["M9", 118.66, 25.0], ["M9", 168.66, 25.0],
  ["M9", 218.66, 25.0], ["M9", 268.66, 25.0], ["M9", 318.66, 25.0], ["M9", 368.66, 25.0],
  ["M9", 18.66, 75.0], ["M9", 68.66, 75.0], ["M9", 118.66, 75.0], ["M9", 168.66, 75.0],
  ["M9", 218.66, 75.0], ["M9", 268.66, 75.0], ["M9", 318.66, 75.0], ["M9", 368.66, 75.0],
  ["M9", 18.66, 125.0], ["M9", 68.66, 125.0], ["M9", 118.66, 125.0], ["M9", 168.66, 125.0],
  ["M9", 218.66, 125.0], ["M9", 268.66, 125.0], ["M9", 318.66, 125.0], ["M9", 368.66, 125.0],
  ["M9", 18.66, 175.0], ["M9", 68.66, 175.0], ["M9", 118.66, 175.0], ["M9", 168.66, 175.0],
  ["M9", 218.66, 175.0], ["M9", 268.66, 175.0], ["M9", 318.66, 175.0], ["M9", 368.66, 175.0],
]
sources.VSS = [
  ["M9", 31.16, 50.0], ["M9", 81.16, 50.0], ["M9", 131.16, 50.0], ["M9", 181.16, 50.0],
  ["M9", 231.16, 50.0], ["M9", 281.16, 50.0], ["M9", 331.16, 50.0], ["M9", 381.16, 50.0],
  ["M9", 31.16, 100.0], ["M9", 81.16, 100.0], ["M9", 131.16, 100.0], ["M9", 181.16, 100.0],
  ["M9", 231.16, 100.0], ["M9", 281.16, 100.0], ["M9", 331.16, 100.0], ["M9", 381.16, 100.0],
  ["M9", 31.16, 150.0], ["M9", 81.16, 150.0], ["M9", 131.16, 150.0], ["M9", 181.16, 150.0],
  ["M9", 231.16, 150.0], ["M9", 281.16, 150.0], ["M9", 331.16, 150.0], ["M9", 381.16, 150.0],
  ["M9", 31.16, 200.0], ["M9", 81.16, 200.0], ["M9", 131.16, 200.0], ["M9", 181.16, 200.0],
  ["M9", 231.16, 200.0], ["M9", 281.16, 200.0], ["M9", 331.16, 200.0], ["M9", 381.16, 200.0],
]

[[macro]]
name = "ilkn_lane"
lef = "build/ilkn_lane/views/ilkn_lane.lef"
gds = "build/ilkn_lane/6_final.gds"
lib = { slow = "build/ilkn_lane/views/ilkn_lane_slow.lib", typical = "build/ilkn_lane/views/ilkn_lane_typical.lib", fast = "build/ilkn_lane/views/ilkn_lane_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin at the floorplan and stitches chains 16 to 19 by location after a first placement; chains 0 to 15 run through the lanes"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), whose low bit is 0 (Interface specification, AXI4-Lite slave)"

[[allow]]
what = "unread_input"
names = [
  "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[12]",
  "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[18]", "s_axil_wdata[19]",
  "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]",
  "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
  "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]",
]
reason = "registers are 32 bits wide and word addressed, so address bits 1:0 are not decoded, and no register has a writable field in write data bits 12 to 15 and 18 to 31, which also leaves byte strobe 3 unused (Interface specification, register map)"

[[crossing]]
scheme = "other"
from = ["rst_n", "pass_rst_n"]
modes = ["shift"]
reason = "in scan mode each reset synchroniser passes its raw reset through, so the tester drives both resets directly"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchroniser on the core root"

[[crossing]]
scheme = "reset"
from = ["pass_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchroniser on the pass-through root, where it clears only the valid bit"
