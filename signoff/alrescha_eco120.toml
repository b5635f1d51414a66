include = ["signoff/alrescha_eco120.limits.toml", "signoff/alrescha_common.toml", "signoff/alrescha_extra_bench.toml", "signoff/alrescha_feed.toml"]
name = "alrescha_eco120$variant"
design = "designs/alrescha_eco120.json"

# The routed round to judge: by default the level's last (round13, the folder final), so that the level's name, record
# and figures are the released ones. An earlier round is judged as a variant of its own name, with the same limits,
# SDC, frozen table and checks:
#   signoff run signoff/alrescha_eco120.toml -D round=roundN -D variant=-roundN --out build/signoff/rounds/alrescha_eco120-roundN
[vars]
round = "final"
variant = ""

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Function is frozen, so the base revision's synthesized netlist stays the reference for equivalence
[files]
synth = "build/synth/results/ihp-sg13g2/alrescha/base/1_2_yosys.v"
odb = "build/eco120/$round/6_final.odb"
gds = "build/eco120/$round/6_final.gds"

# Frozen against the base, so that the 115 MHz rounds count as touched as well
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "timing ECO on the routed base revision through the 115 MHz rounds, in which function, macros, pins, flops and the clock tree stay frozen. Standard cells may be added, resized or moved within the goal eco_touched_cells_pct, so placement is not kept"

# IHP's extra rules and density take over an hour on this die and are left out, as at a release
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["flow/constraints/alrescha_eco120_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/alrescha_shift.sdc"]
