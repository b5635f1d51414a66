include = ["signoff/alrescha_eco115.limits.toml", "signoff/alrescha_common.toml", "signoff/alrescha_feed.toml"]
name = "alrescha-eco115-fix1-extra-drc"
design = "designs/alrescha_eco115_fix1.json"

# The patched RTL, synthesized, is the reference of equivalence
[files]
synth = "build/fix1/synth/results/ihp-sg13g2/alrescha/base/1_2_yosys.v"
odb = "build/fix1/eco115/6_final.odb"
gds = "build/fix1/eco115/6_final.gds"

[frozen]
start = "build/eco/final/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
reason = "metal-only change 1 on the routed 115 MHz revision: every cell, fill and decap keeps its master and place, and only signal wires and vias on Metal1 to Metal5 change, with the used spare inputs and the pins that the change drives. The supply straps on TopMetal1 and their vias stay as released"

# Run IHP's extra rules as well, on the same layout
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["flow/constraints/alrescha_eco115_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/alrescha_shift.sdc"]
