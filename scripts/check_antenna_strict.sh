#!/usr/bin/env bash
# Antenna rule on a level's GDS, with the macros' own wires and gates, counting a driver or diode only from the
# metal that joins it
#
#   scripts/check_antenna_strict.sh GDS TOPCELL OUT_DIR
#
# The kit's antenna deck counts a net's diode at every metal once any metal joins it, so it passes a gate whose
# diode or driver only a higher metal reaches. This check runs a copy of the kit's deck, written at run time to
# OUT_DIR/strict.drc, in which each metal's ratio is zero only where a diode (any source or drain diffusion over
# 0.16 um2) is joined by the metals up to that one, and no net counts as protected as a whole: the cumulative limit
# is the technology's 200 (rule Ant.b) at every metal. The GDS must come from the flow's stream, with the macros'
# and cells' layouts merged in. It fails on any marker of any antenna rule (Ant.a to Ant.i), on a missing tool,
# file or report, on a change in the kit's deck that leaves one of the three edits unmade, and on an unread report.
# ALR_ANTENNA_DECK names another deck to copy (the bad-input test uses it); ALR_ANTENNA_THREADS sets KLayout's
# threads (8).
set -uo pipefail

fail() {
    echo "check_antenna_strict: $*"
    echo "check_antenna_strict: FAIL"
    exit 1
}

[ $# -eq 3 ] || fail "usage: $0 GDS TOPCELL OUT_DIR"
gds=$1 top=$2 out=$3
command -v klayout >/dev/null || fail "klayout missing"
command -v python3 >/dev/null || fail "python3 missing"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=${ALR_ANTENNA_DECK:-$decks/antenna.drc}
threads=${ALR_ANTENNA_THREADS:-8}
[ -s "$deck" ] || fail "no antenna deck $deck"
[ -s "$decks/sg13g2_tech_default.json" ] || fail "no rule values $decks/sg13g2_tech_default.json"
[ -s "$gds" ] || fail "no GDS $gds"
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"
# KLayout takes relative report paths from the GDS's folder
gds=$(realpath "$gds") out=$(realpath "$out")

# The strict copy: each edit must apply exactly once
for pattern in 'area(d) > 0.16 ? 1 : 0' '{ var =>' 'area(#{var})' ; do
    count=$(grep -cF -- "$pattern" "$deck")
    [ "$count" = 1 ] || fail "$deck holds '$pattern' $count times, not once: the strict copy cannot be made"
done
[ "$(grep -c '^ *script_dir = ' "$deck")" = 1 ] || fail "$deck has no single script_dir line"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$deck" > "$out/strict.drc" || fail "cannot write the strict deck"
for edited in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
    grep -qF -- "$edited" "$out/strict.drc" || fail "the strict deck lacks '$edited'"
done
# Ant.b's limit, which the deck reads from the kit's rule values
limit=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["drc_rules"]["Ant_b"])' \
    "$decks/sg13g2_tech_default.json") || fail "no Ant_b value in the kit's rule values"
echo "check_antenna_strict: $gds, top cell $top, cumulative limit $limit without protection at every metal"

start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" -rd log="$out/deck.log" > "$out/klayout.log" 2>&1
rc=$?
echo "check_antenna_strict: KLayout exit $rc after $(( $(date +%s) - start )) s ($out/klayout.log)"
[ $rc -eq 0 ] || { tail -5 "$out/klayout.log"; fail "KLayout stopped with exit $rc"; }
# KLayout ends with exit 0 after an error in the deck
grep -q "^ERROR" "$out/klayout.log" && { grep -m3 "^ERROR" "$out/klayout.log"; fail "KLayout reported an error"; }
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "the deck did not reach its last rule"
[ -s "$out/antenna.lyrdb" ] || fail "no report $out/antenna.lyrdb"

python3 - "$out/antenna.lyrdb" "$out/markers.txt" <<'EOF' || fail "markers in $out/antenna.lyrdb (list in $out/markers.txt)"
import re
import sys
import xml.etree.ElementTree as ET
report, listing = sys.argv[1], sys.argv[2]
try:
    root = ET.parse(report).getroot()
except ET.ParseError as error:
    print(f"check_antenna_strict: unreadable report: {error}")
    sys.exit(1)
listed = root.find("categories")
categories = [c.findtext("name", "").strip("'") for c in (listed.findall("category") if listed is not None else [])]
expected = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.b_{m}" for m in
    ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]]
missing = [name for name in expected if name not in categories]
if missing:
    print(f"check_antenna_strict: the report lacks the categories {missing}")
    sys.exit(1)
items = root.find("items")
if items is None:
    print("check_antenna_strict: the report has no item list")
    sys.exit(1)
# Each Ant.b marker carries the cumulative ratio up to its metal
cumulative = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
counts = {}
markers = []
for item in items.iter("item"):
    category = item.findtext("category", "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    text = " ".join(v.text or "" for v in item.iter("value"))
    where = re.search(r"polygon: \(([-0-9.]+),([-0-9.]+);", text)
    ratio = None
    if category.startswith("Ant.b_"):
        found = re.search(r"\[#" + cumulative[category[6:]] + r"\] float: ([-0-9.e+]+)", text)
        if not found:
            print(f"check_antenna_strict: a {category} marker carries no cumulative ratio: {text[:200]}")
            sys.exit(1)
        ratio = float(found.group(1))
    markers.append((category, item.findtext("cell", ""), where.groups() if where else ("?", "?"), ratio, text))
markers.sort(key=lambda marker: -(marker[3] or 0.0))
with open(listing, "w") as file:
    for category, cell, (x, y), ratio, text in markers:
        file.write(f"{category}\t{cell}\t{x},{y}\t{ratio}\t{text}\n")
for category in sorted(counts):
    worst = max((m[3] for m in markers if m[0] == category and m[3] is not None), default=None)
    print(f"check_antenna_strict: {category}: {counts[category]} markers"
          + (f", cumulative ratio up to {worst:.1f}" if worst is not None else ""))
for category, cell, (x, y), ratio, text in markers[:20]:
    print(f"check_antenna_strict:   {category} in {cell}, gate at ({x}, {y}) um"
          + (f", ratio {ratio:.1f}" if ratio is not None else ""))
total = sum(counts.values())
print(f"check_antenna_strict: {len(categories)} categories, {total} markers")
sys.exit(1 if total else 0)
EOF
echo "check_antenna_strict: no marker: PASS"
