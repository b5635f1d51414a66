include = ["signoff/alrescha_c.limits.toml", "signoff/alrescha_common.toml", "signoff/alrescha_c_feed.toml"]
name = "alrescha_c-density"
design = "designs/alrescha_c.json"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[files]
synth = "build/c/synth/results/ihp-sg13g2/alrescha/base/1_2_yosys.v"
odb = "build/c/flow/6_final.odb"
gds = "build/c/flow/6_final.gds"

# Run the kit density rules as well, on the same layout
[decks]
extra_rules = false
density = true

[[mode]]
name = "func"
sdc = ["flow/constraints/alrescha_c_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/alrescha_shift.sdc"]
