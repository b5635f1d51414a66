#!/usr/bin/env bash
# Frozen cell check on bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

start_db=${1:-build/flow/6_final.odb}
work=build/tests/check_frozen_cells
openroad_cmd=(openroad -no_init -no_splash -threads 4 -exit)
passed=0
failed=0

fail() {
    echo "check_frozen_cells_bad: $*"
    echo "check_frozen_cells_bad: FAIL"
    exit 1
}

[ -s "$start_db" ] || fail "no database $start_db"
command -v openroad > /dev/null || fail "openroad missing"
mkdir -p "$work"
rm -f "$work"/*.odb

# Write an unchanged copy and a copy with four faults
# A copy of the start is compared rather than the start itself, so that the passing case also reads a database
# that openroad has written again.
cat > "$work/write_copies.tcl" <<'TCL'
read_db $::env(START_DB)
write_db $::env(GOOD_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        lappend flops [$inst getName]
    }
}
set flops [lsort $flops]
if {[llength $flops] < 3} {
    puts "write_copies: only [llength $flops] sg13g2_sdfrbpq_1 flops"
    exit 1
}
lassign $flops moved resized removed

# Move one flop east by one site
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set inst [$block findInst $moved]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site_width}] $y
puts "write_copies: moved $moved by $site_width database units"

# Resize another
set inst [$block findInst $resized]
if {![$inst swapMaster [$db findMaster sg13g2_sdfrbpq_2]]} {
    puts "write_copies: could not resize $resized"
    exit 1
}
puts "write_copies: resized $resized to sg13g2_sdfrbpq_2"

# Remove a third and add a new flop
odb::dbInst_destroy [$block findInst $removed]
puts "write_copies: removed $removed"
set added [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] frozen_test_added_flop]
$added setLocation $x $y
$added setPlacementStatus PLACED
puts "write_copies: added frozen_test_added_flop"

write_db $::env(BAD_DB)
set file [open $::env(FAULTS) w]
puts $file "$moved\n$resized\n$removed\nfrozen_test_added_flop"
close $file
TCL
echo "check_frozen_cells_bad: writing an unchanged and a faulty copy of $start_db"
START_DB=$start_db GOOD_DB=$work/unchanged.odb BAD_DB=$work/faulty.odb FAULTS=$work/faults.txt \
    "${openroad_cmd[@]}" "$work/write_copies.tcl" > "$work/write_copies.log" 2>&1 \
    || { tail -5 "$work/write_copies.log"; fail "openroad could not write the copies"; }
grep "^write_copies:" "$work/write_copies.log"
[ -s "$work/unchanged.odb" ] && [ -s "$work/faulty.odb" ] || fail "a copy is missing"
mapfile -t faults < "$work/faults.txt"

run_check() {
    local label=$1 revision=$2
    START_DB=$start_db REVISION_DB=$revision "${openroad_cmd[@]}" scripts/check_frozen_cells.tcl \
        > "$work/$label.log" 2>&1
}

# Instance names hold brackets and dollar signs, so every pattern is a fixed string
expect() {
    local label=$1 pattern=$2
    if grep -qF -- "$pattern" "$work/$label.log"; then
        echo "PASS $label: $(grep -m1 -F -- "$pattern" "$work/$label.log")"
        passed=$((passed + 1))
    else
        echo "FAIL $label: no line matching '$pattern' in $work/$label.log"
        failed=$((failed + 1))
    fi
}

# Check the unchanged copy, which must pass
echo "check_frozen_cells_bad: checking the unchanged copy"
if run_check unchanged "$work/unchanged.odb"; then
    expect unchanged "check_frozen_cells: PASS"
else
    echo "FAIL unchanged: the check failed, see $work/unchanged.log"
    failed=$((failed + 1))
fi

# Check the faulty copy, which must fail on each fault
echo "check_frozen_cells_bad: checking the faulty copy"
if run_check faulty "$work/faulty.odb"; then
    echo "FAIL faulty: the check passed"
    failed=$((failed + 1))
else
    expect faulty "check_frozen_cells: FAIL"
    expect faulty "MISMATCH changed flip-flop ${faults[0]}: location"
    expect faulty "MISMATCH changed flip-flop ${faults[1]}: master sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2"
    expect faulty "MISMATCH removed flip-flop ${faults[2]} (sg13g2_sdfrbpq_1)"
    expect faulty "MISMATCH added flip-flop ${faults[3]} (sg13g2_sdfrbpq_1)"
    expect faulty "start cells unchanged, 4 mismatches"
fi

# Check a revision that does not exist, which must fail
echo "check_frozen_cells_bad: checking a missing revision"
if run_check missing "$work/none.odb"; then
    echo "FAIL missing: the check passed"
    failed=$((failed + 1))
else
    expect missing "REVISION_DB is not set or not readable"
fi

echo "check_frozen_cells_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || fail "$failed cases"
echo "check_frozen_cells_bad: PASS"
