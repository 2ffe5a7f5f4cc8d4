include = "signoff/ilkn_lane.limits.toml"
design = "designs/ilkn_lane.json"

[files]
synth = "build/ilkn_lane/1_synth.v"
odb = "build/ilkn_lane/6_final.odb"
gds = "build/ilkn_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilkn_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilkn_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin at the floorplan and stitches the four chains by location after a first placement"

[[allow]]
what = "unread_input"
names = ["st_word[66]", "st_word[133]", "st_word[200]"]
reason = "bit 66 of each 67-bit word is never sent, because the transcoder drops it (Specification, coverage of each stage)"

[[timing.port]]
name = "pma_data*"
modes = ["func"]
output_ns = [0.0, 0.37]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
