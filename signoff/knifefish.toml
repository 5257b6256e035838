include = ["signoff/knifefish.limits.toml", "signoff/knifefish.common.toml"]
design = "design.json"

[files]
synth = "build/knifefish/1_synth.v"
odb = "build/knifefish/6_final.odb"
gds = "build/knifefish/6_final.gds"

