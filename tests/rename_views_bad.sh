#!/usr/bin/env bash
# The rename check on small views made here: a faithful rename must pass; a renamed view with one changed figure
# (Liberty, SPEF, DEF), a line more, a place that still names the old cell, a GDS with one more shape, a GDS whose
# top keeps its old name, and a missing view must each fail.
#   tests/rename_views_bad.sh [WORK]
set -uo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/tests/rename_views_bad}
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work/raw"
python=${PYTHON_EXE:-python3}
"$python" -c "import klayout.db" 2>/dev/null || { echo "rename_views_bad: no Python with KLayout's module"; echo "rename_views_bad: FAIL"; exit 1; }

# Views of a cell named alrescha, in the forms that flow/scripts/views.tcl and scripts/model_views.py write
raw=$work/raw
printf 'VERSION 5.8 ;\n\nMACRO alrescha\n  FOREIGN alrescha 0 0 ;\n  CLASS BLOCK ;\n  SIZE 20.5 BY 10.25 ;\nEND alrescha\n\nEND LIBRARY\n' > "$raw/alrescha.lef"
printf 'module alrescha (clk_pix,\n    hdr_out_valid);\n input clk_pix;\n output hdr_out_valid;\n\n sg13g2_dfrbpq_1 u_alrescha_q (.CLK(clk_pix));\nendmodule\n' > "$raw/alrescha.v"
printf 'VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nDESIGN alrescha ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20500 10250 ) ;\nEND DESIGN\n' > "$raw/alrescha.def"
for mode in func shift; do
    printf '###\n# Created by write_sdc\ncurrent_design alrescha\ncreate_clock -name clk_pix -period 9.0909 [get_ports {clk_pix}]\n' > "$raw/alrescha_$mode.sdc"
done
printf '# Spare cells of alrescha, written by flow/scripts/views.tcl from the routed database\ninstance,cell\nspare_c0_inv,sg13g2_inv_1\n' > "$raw/alrescha_spares.csv"
for corner in slow typ fast; do
    printf '/* Timing model of alrescha, %s corner: written by write_timing_model */\nlibrary (alrescha_%s) {\n  cell ("alrescha") {\n    pin("hdr_out_valid") {\n      capacitance : 0;\n      values("3.01940,3.12955");\n    }\n  }\n}\n' "$corner" "$corner" > "$raw/alrescha_$corner.lib"
    printf '*SPEF "ieee 1481-1999"\n*DESIGN "alrescha"\n*D_NET *1 0.00123\n*CONN\n*I *2:CLK I\n*END\n' > "$raw/alrescha_$corner.spef"
done
"$python" - "$raw/alrescha.gds" <<'PY'
import sys, klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("alrescha")
leaf = layout.create_cell("sg13g2_inv_1")
metal = layout.layer(8, 0)
leaf.shapes(metal).insert(db.Box(0, 0, 480, 3780))
top.shapes(metal).insert(db.Box(1000, 1000, 5000, 1300))
top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Point(2000, 0))))
layout.write(sys.argv[1])
PY

check() {
    scripts/rename_views.py check --from "$raw" --old alrescha --to "$1" --new alrescha_c
}

# A case that must fail, with the line that it must print
expect_fail() {
    local label=$1 pattern=$2
    shift 2
    local output
    if output=$("$@" 2>&1); then
        echo "FAIL $label: the check passed"
        failed=$((failed + 1))
    elif grep -qE -- "$pattern" <<<"$output"; then
        echo "PASS $label: $(grep -m1 -E -- "$pattern" <<<"$output")"
        passed=$((passed + 1))
    else
        echo "FAIL $label: no line matching '$pattern':"
        tail -5 <<<"$output"
        failed=$((failed + 1))
    fi
}

# A copy of the faithful rename with one change
variant() {
    rm -rf "$work/$1"
    cp -r "$work/named" "$work/$1"
    echo "$work/$1"
}

scripts/rename_views.py rename --from "$raw" --old alrescha --to "$work/named" --new alrescha_c > "$work/rename.log" 2>&1 \
    || { cat "$work/rename.log"; echo "rename_views_bad: the rename failed"; exit 1; }
if output=$(check "$work/named" 2>&1) && grep -q "views of alrescha_c against alrescha: PASS" <<<"$output"; then
    echo "PASS good: $(tail -1 <<<"$output")"
    passed=$((passed + 1))
else
    echo "FAIL good: the faithful rename failed the check"
    tail -5 <<<"$output"
    failed=$((failed + 1))
fi
grep -q '^MACRO alrescha_c$' "$work/named/alrescha_c.lef" && grep -q '^  cell ("alrescha_c") {$' "$work/named/alrescha_c_slow.lib" \
    || { echo "FAIL good: the rename left the old name"; failed=$((failed + 1)); }

dir=$(variant figure_lib); sed -i 's/3.12955/3.12956/' "$dir/alrescha_c_slow.lib"
expect_fail figure_lib "alrescha_c_slow.lib:6: differs beyond the name" check "$dir"
dir=$(variant figure_spef); sed -i 's/0.00123/0.00124/' "$dir/alrescha_c_fast.spef"
expect_fail figure_spef "alrescha_c_fast.spef:3: differs beyond the name" check "$dir"
dir=$(variant figure_def); sed -i 's/20500 10250/20500 10260/' "$dir/alrescha_c.def"
expect_fail figure_def "alrescha_c.def:5: differs beyond the name" check "$dir"
dir=$(variant extra_line); printf '# one more line\n' >> "$dir/alrescha_c_func.sdc"
expect_fail extra_line "alrescha_c_func.sdc: more lines than" check "$dir"
dir=$(variant old_name); sed -i 's/^END alrescha_c$/END alrescha/' "$dir/alrescha_c.lef"
expect_fail old_name "alrescha_c.lef:7: still names alrescha" check "$dir"
dir=$(variant instance_name); sed -i 's/u_alrescha_q/u_alrescha_c_q/' "$dir/alrescha_c.v"
expect_fail instance_name "alrescha_c.v:6: differs beyond the name" check "$dir"
dir=$(variant gds_shape)
"$python" - "$dir/alrescha_c.gds" <<'PY'
import sys, klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
layout.top_cell().shapes(layout.layer(8, 0)).insert(db.Box(6000, 1000, 6300, 1300))
layout.write(sys.argv[1])
PY
expect_fail gds_shape "XOR over 1 layers: 1 shapes" check "$dir"
dir=$(variant gds_top); cp "$raw/alrescha.gds" "$dir/alrescha_c.gds"
expect_fail gds_top "top cells \['alrescha'\], expected one named alrescha_c" check "$dir"
dir=$(variant missing); rm "$dir/alrescha_c_typ.lib"
expect_fail missing "no view .*alrescha_c_typ.lib" check "$dir"

echo "rename_views_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 10 ]
