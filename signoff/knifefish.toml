include = "signoff/knifefish.limits.toml"
design = "design.json"

[files]
synth = "build/knifefish/1_synth.v"
odb = "build/knifefish/6_final.odb"
gds = "build/knifefish/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
