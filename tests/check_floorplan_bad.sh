#!/bin/bash
# Floorplan check on bad inputs
# Runs the floorplan check on a copy of the placed database with a line-store macro moved into the channel,
# and on a database that does not exist. Both runs must fail, each on the check that the fault concerns.
set -u
flow_dir=${1:-build/flow}
work=$flow_dir/tests
mkdir -p "$work"
passed=0
failed=0

expect_failure() {
    local label=$1 pattern=$2 log=$3
    shift 3
    echo "check_floorplan_bad: $label"
    if "$@" > "$log" 2>&1; then
        echo "FAIL $label: the check passed"
        failed=$((failed + 1))
    elif grep -q "$pattern" "$log"; then
        echo "PASS $label: $(grep -m1 "$pattern" "$log")"
        passed=$((passed + 1))
    else
        echo "FAIL $label: no line matching '$pattern' in $log"
        failed=$((failed + 1))
    fi
}

# Move u_line_store.u_ram2 100 um north, into the channel
cat > "$work/move_macro.tcl" <<'TCL'
read_db $::env(PLACED_DB)
set inst [[ord::get_db_block] findInst u_line_store.u_ram2.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 100000}]
$inst setPlacementStatus FIRM
write_db $::env(OUT_DB)
TCL
echo "check_floorplan_bad: moving a macro into the channel"
if ! PLACED_DB=$flow_dir/place.odb OUT_DB=$work/moved.odb \
        openroad -no_init -no_splash -exit "$work/move_macro.tcl" > "$work/move_macro.log" 2>&1; then
    echo "FAIL move_macro: see $work/move_macro.log"
    exit 1
fi

expect_failure moved_macro "^FAIL free_channel" "$work/moved.log" \
    env FLOORPLAN_DB=$flow_dir/floorplan.odb PLACED_DB=$work/moved.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
expect_failure missing_database "^FAIL check_floorplan: PLACED_DB" "$work/missing.log" \
    env FLOORPLAN_DB=$flow_dir/floorplan.odb PLACED_DB=$work/none.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

echo "check_floorplan_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
