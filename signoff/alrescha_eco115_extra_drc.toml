include = ["signoff/alrescha_eco115.limits.toml", "signoff/alrescha_common.toml", "signoff/alrescha_extra_bench.toml", "signoff/alrescha_feed.toml"]
name = "alrescha-eco115-extra-drc"
design = "designs/alrescha_eco115.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Function is frozen, so the base revision's synthesized netlist stays the reference for equivalence
[files]
synth = "build/synth/results/ihp-sg13g2/alrescha/base/1_2_yosys.v"
odb = "build/eco/final/6_final.odb"
gds = "build/eco/final/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "timing ECO on the routed base revision, in which function, macros, pins, flops and the clock tree stay frozen. Standard cells may be added, resized or moved within the goal eco_touched_cells_pct, so placement is not kept"

# Run IHP's extra rules as well, on the same layout
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["flow/constraints/alrescha_eco115_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/alrescha_shift.sdc"]
