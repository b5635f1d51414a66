#!/usr/bin/env bash
# The strict antenna check on small layouts: a gate under a long Metal3 wire with no diode, with a diode that Metal1
# joins, and with a diode that only Metal4 joins (which the kit's own deck passes); a missing GDS; and a kit deck
# in which one of the strict copy's edits finds nothing to change
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/tests/antenna_strict
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
export ALR_ANTENNA_THREADS=2

record() {
    if [ "$1" = ok ]; then
        echo "PASS $2"
        passed=$((passed + 1))
    else
        echo "FAIL $2"
        failed=$((failed + 1))
    fi
}

# Three layouts, cell TOP: a 0.13 x 0.30 um gate whose poly is joined by Metal1 and Metal2 pads to a 50 um Metal3
# wire (cumulative ratio about 265 at Metal3); a 0.36 um2 n+ diode joined at Metal1, or at Metal4 only
python3 - "$work" <<'EOF' || { echo "FAIL: the test layouts could not be written"; exit 1; }
import sys
import klayout.db as db
work = sys.argv[1]
layers = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0),
          "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0)}
def write(name, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layers[layer])).insert(db.DBox(x0, y0, x1, y1))
    box("Activ", 0.0, 0.0, 1.0, 0.3)
    box("GatPoly", 0.435, -0.2, 0.565, 0.8)
    box("GatPoly", 0.3, 0.8, 0.7, 1.2)
    box("Cont", 0.42, 0.92, 0.58, 1.08)
    for metal in ("Metal1", "Metal2"):
        box(metal, 0.3, 0.8, 0.7, 1.2)
    box("Via1", 0.405, 0.905, 0.595, 1.095)
    box("Via2", 0.405, 0.905, 0.595, 1.095)
    box("Metal3", 0.3, 0.8, 50.3, 1.0)
    if diode:
        box("Activ", 3.0, 3.0, 3.6, 3.6)
        box("Cont", 3.22, 3.22, 3.38, 3.38)
        box("Metal1", 3.0, 3.0, 3.6, 3.6)
    if diode == "metal1":
        box("Metal1", 0.3, 0.8, 3.6, 1.2)
        box("Metal1", 3.0, 0.8, 3.6, 3.6)
    elif diode == "metal4":
        # The diode rises on its own stack, and Metal4 joins it to the wire's far end
        for metal in ("Metal2", "Metal3"):
            box(metal, 3.0, 3.0, 3.6, 3.6)
        for via in ("Via1", "Via2", "Via3"):
            box(via, 3.205, 3.205, 3.395, 3.395)
        box("Via3", 49.905, 0.805, 50.095, 0.995)
        box("Metal4", 49.8, 0.8, 50.3, 3.6)
        box("Metal4", 3.0, 3.0, 50.3, 3.6)
    layout.write(f"{work}/{name}.gds")
write("no_diode", None)
write("diode_metal1", "metal1")
write("diode_metal4", "metal4")
EOF

# A gate with no diode breaks Ant.b at Metal3
output=$(scripts/check_antenna_strict.sh "$work/no_diode.gds" TOP "$work/no_diode" 2>&1)
rc=$?
if [ $rc -ne 0 ] && grep -q "^check_antenna_strict: Ant.b_Metal3: 1 markers" <<<"$output" \
    && ! grep -q "Ant.b_Metal2:" <<<"$output"; then
    record ok "no_diode: $(grep -m1 'Ant.b_Metal3' <<<"$output")"
else
    record bad "no_diode: exit $rc, expected a failure with one Ant.b_Metal3 marker and none at Metal2"
    tail -8 <<<"$output"
fi

# The same gate with a diode that Metal1 joins passes
output=$(scripts/check_antenna_strict.sh "$work/diode_metal1.gds" TOP "$work/diode_metal1" 2>&1)
rc=$?
if [ $rc -eq 0 ] && grep -q "no marker: PASS" <<<"$output"; then
    record ok "diode_metal1: $(grep -m1 'markers$' <<<"$output")"
else
    record bad "diode_metal1: exit $rc, expected a pass"
    tail -8 <<<"$output"
fi

# A diode that only Metal4 joins leaves Metal3 unprotected: the strict check fails, the kit's deck passes
output=$(scripts/check_antenna_strict.sh "$work/diode_metal4.gds" TOP "$work/diode_metal4" 2>&1)
rc=$?
if [ $rc -ne 0 ] && grep -q "^check_antenna_strict: Ant.b_Metal3: 1 markers" <<<"$output"; then
    record ok "diode_metal4: $(grep -m1 'Ant.b_Metal3' <<<"$output")"
else
    record bad "diode_metal4: exit $rc, expected a failure with one Ant.b_Metal3 marker"
    tail -8 <<<"$output"
fi
mkdir -p "$work/kit_deck"
if klayout -b -r "$decks/antenna.drc" -rd input="$work/diode_metal4.gds" -rd topcell=TOP \
        -rd report="$work/kit_deck/antenna.lyrdb" -rd threads=2 > "$work/kit_deck/klayout.log" 2>&1 \
    && ! grep -q "^ERROR" "$work/kit_deck/klayout.log" && [ -s "$work/kit_deck/antenna.lyrdb" ] \
    && ! grep -q "<item>" "$work/kit_deck/antenna.lyrdb"; then
    record ok "diode_metal4, the kit's deck: no marker, as the strict copy exists to catch"
else
    record bad "diode_metal4, the kit's deck: expected a run without markers ($work/kit_deck)"
fi

# A missing GDS fails
output=$(scripts/check_antenna_strict.sh "$work/none.gds" TOP "$work/none" 2>&1)
if [ $? -ne 0 ] && grep -q "no GDS" <<<"$output"; then
    record ok "missing_gds: $(grep -m1 'no GDS' <<<"$output")"
else
    record bad "missing_gds: expected a failure naming the missing GDS"
fi

# A kit deck whose diode flag reads differently cannot be made strict, and the check says so
sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' "$decks/antenna.drc" > "$work/changed.drc"
output=$(ALR_ANTENNA_DECK="$work/changed.drc" scripts/check_antenna_strict.sh "$work/no_diode.gds" TOP \
    "$work/changed" 2>&1)
if [ $? -ne 0 ] && grep -q "the strict copy cannot be made" <<<"$output"; then
    record ok "changed_deck: $(grep -m1 'cannot be made' <<<"$output")"
else
    record bad "changed_deck: expected a failure on the unmade edit"
fi

echo "antenna_strict_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
