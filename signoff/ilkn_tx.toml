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
