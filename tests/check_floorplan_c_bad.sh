#!/bin/bash
# Revision C floorplan check on bad inputs
# Runs the floorplan check at level c on copies of revision C's placed database with the calibration macro moved into
# the clock entry, a register pin moved under the calibration macro, clk_reg moved west of it and a line-store macro
# moved into the channel, and on a database that does not exist. Every run must fail, each on the check that the
# fault concerns.
set -u
flow_dir=${1:-build/c/flow}
work=$flow_dir/tests_c
mkdir -p "$work"
passed=0
failed=0
export ALR_LEVEL=c

expect_failure() {
    local label=$1 pattern=$2 log=$3
    shift 3
    echo "check_floorplan_c_bad: $label"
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

# Write the faulty copies
cat > "$work/faults.tcl" <<'TCL'
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set calibration [$block findInst u_calib.u_ram0.u_macro]
switch $::env(FAULT) {
    calibration_west {
        $calibration setPlacementStatus PLACED
        $calibration setLocation [$core xMin] [lindex [$calibration getLocation] 1]
        $calibration setPlacementStatus FIRM
    }
    pin_under_macro - clock_west {
        set name [expr {$::env(FAULT) eq "clock_west" ? "clk_reg" : "reg_wdata\[5\]"}]
        set x [expr {([[$calibration getBBox] xMin] + [[$calibration getBBox] xMax]) / 2}]
        set x [expr {($x / 480) * 480 + 240}]
        foreach pin [[$block findBTerm $name] getBPins] {
            set box [lindex [$pin getBoxes] 0]
            set width [expr {[$box xMax] - [$box xMin]}]
            set layer [$box getTechLayer]
            set y0 [$box yMin]
            set y1 [$box yMax]
            odb::dbBox_destroy $box
            odb::dbBox_create $pin $layer [expr {$x - $width / 2}] $y0 [expr {$x + $width / 2}] $y1
        }
    }
    macro_in_channel {
        set inst [$block findInst u_line_store.u_ram0.u_macro]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y - 100000}]
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(OUT_DB)
TCL

for fault in calibration_west pin_under_macro clock_west macro_in_channel; do
    if ! FAULT=$fault PLACED_DB=$flow_dir/place.odb OUT_DB=$work/$fault.odb \
            openroad -no_init -no_splash -exit "$work/faults.tcl" > "$work/$fault.write.log" 2>&1; then
        echo "FAIL $fault: the faulty copy was not written, see $work/$fault.write.log"
        exit 1
    fi
done

run_check() {
    FLOORPLAN_DB=$flow_dir/floorplan.odb PLACED_DB=$1 openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl
}
expect_failure "calibration macro in the clock entry" "^FAIL calibration_row" "$work/calibration_west.log" run_check "$work/calibration_west.odb"
expect_failure "register pin under the calibration macro" "^FAIL pin_keepout" "$work/pin_under_macro.log" run_check "$work/pin_under_macro.odb"
expect_failure "clk_reg west of the calibration macro" "^FAIL register_clock_pin" "$work/clock_west.log" run_check "$work/clock_west.odb"
expect_failure "line-store macro in the channel" "^FAIL north_row" "$work/macro_in_channel.log" run_check "$work/macro_in_channel.odb"
expect_failure "missing database" "not set or not readable" "$work/missing.log" run_check "$work/missing.odb"

echo "check_floorplan_c_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
