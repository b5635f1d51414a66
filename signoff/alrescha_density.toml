include = ["signoff/alrescha.limits.toml", "signoff/alrescha_common.toml", "signoff/alrescha_extra_bench.toml", "signoff/alrescha_feed.toml"]
name = "alrescha-density"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[files]
synth = "build/synth/results/ihp-sg13g2/alrescha/base/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Run the kit density rules as well, on the same layout
[decks]
extra_rules = false
density = true

[[mode]]
name = "func"
sdc = ["flow/constraints/alrescha_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/alrescha_shift.sdc"]
