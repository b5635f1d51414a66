include = ["signoff/alrescha_c.limits.toml", "signoff/alrescha_common.toml", "signoff/alrescha_c_feed.toml"]
name = "alrescha_c"
design = "designs/alrescha_c.json"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[files]
synth = "build/c/synth/results/ihp-sg13g2/alrescha/base/1_2_yosys.v"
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

# Mid-frame resets of both domains, noise in idle cycles and a stopped pixel clock, with revision C's identity
[[extra_bench]]
top = "alrescha_extra_tb"
files = ["model/alr_model_pkg.sv", "tests/extra/alrescha_extra_tb.sv"]
defines = {ALR_MODEL_ID_VALUE = "32'h4148_0003"}
plusargs = ["+test=idle +seed=21", "+test=reset_pixel +seed=22", "+test=reset_state +seed=23", "+test=reset_register +seed=24"]
