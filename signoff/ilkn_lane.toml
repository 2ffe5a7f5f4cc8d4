include = "signoff/ilkn_lane.limits.toml"
design = "designs/ilkn_lane.json"

[files]
synth = "build/ilkn_lane/1_synth.v"
odb = "build/ilkn_lane/6_final.odb"
gds = "build/ilkn_lane/6_final.gds"
