include = "signoff/alrescha.limits.toml"
design = "design.json"

[files]
synth = "build/synth/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
