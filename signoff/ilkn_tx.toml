include = "signoff/ilkn_tx.limits.toml"
design = "design.json"

[files]
synth = "build/ilkn_tx/1_synth.v"
odb = "build/ilkn_tx/6_final.odb"
gds = "build/ilkn_tx/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.v"]
