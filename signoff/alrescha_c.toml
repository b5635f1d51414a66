include = ["signoff/alrescha_c.limits.toml", "signoff/alrescha_common.toml"]
name = "alrescha_c"
design = "designs/alrescha_c.json"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[files]
synth = "build/c/synth/results/ihp-sg13g2/alrescha_c/base/1_2_yosys.v"
odb = "build/c/flow/6_final.odb"
gds = "build/c/flow/6_final.gds"

# IHP's extra rules and density take over an hour on a die of this size and are left out, as at a release
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["flow/constraints/alrescha_c_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/alrescha_shift.sdc"]
