#!/bin/bash
# Floorplan check on bad inputs
# Runs the floorplan check on copies of the placed database with a line-store macro moved into the channel, a spare
# cluster without its multiplexer, a spare cluster moved into the channel and a spare input cut from its tie, and on
# a database that does not exist. Given a routed database as the second argument, it also runs the decap check on a
# copy with every other decap cell removed, and on a routed database that does not exist. Every run must fail, each
# on the check that the fault concerns.
# A copy with three spares used as a metal fix uses them (a gate, and a flop spliced into a scan chain through the
# multiplexer) must pass with the list of used spares, and fail with a used spare left off the list, a listed spare
# still tied, a missing or unparsable list, and a multiplexer whose select stays on its tie.
set -u
flow_dir=${1:-build/flow}
routed_db=${2:-}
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

# Spare cells off the plan: a cluster without its multiplexer, a cluster with its NAND and NOR gates moved into the
# channel, and a spare
# input cut from its tie cell
cat > "$work/spare_faults.tcl" <<'TCL'
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
# A change to a spare needs its cluster's cells and tie nets free of dont_touch
foreach net [$block getNets] {
    if {[string match spare_c* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
switch $::env(FAULT) {
    missing {
        set inst [$block findInst spare_c05_mux2_2_0]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    moved {
        # Clusters are numbered from the south, so the last one stands in the channel
        set target [$block findInst spare_c39_inv_2_0]
        foreach inst [$block getInsts] {
            if {[string match spare_c01_n* [$inst getName]]} {
                $inst setLocation {*}[$target getLocation]
            }
        }
    }
    untied {
        set inst [$block findInst spare_c10_nand2_2_0]
        $inst setDoNotTouch 0
        [$inst findITerm A] disconnect
    }
}
write_db $::env(OUT_DB)
TCL
for fault in missing moved untied; do
    if ! PLACED_DB=$flow_dir/place.odb OUT_DB=$work/spare_$fault.odb FAULT=$fault \
            openroad -no_init -no_splash -exit "$work/spare_faults.tcl" > "$work/spare_$fault.log" 2>&1; then
        echo "FAIL spare_$fault: see $work/spare_$fault.log"
        exit 1
    fi
done
expect_failure spare_missing "^FAIL spare_count" "$work/spare_missing_check.log" \
    env FLOORPLAN_DB=$flow_dir/floorplan.odb PLACED_DB=$work/spare_missing.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
expect_failure spare_moved "^FAIL spare_cluster_place" "$work/spare_moved_check.log" \
    env FLOORPLAN_DB=$flow_dir/floorplan.odb PLACED_DB=$work/spare_moved.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
expect_failure spare_untied "^FAIL spare_ties" "$work/spare_untied_check.log" \
    env FLOORPLAN_DB=$flow_dir/floorplan.odb PLACED_DB=$work/spare_untied.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Spares used as a metal fix: spare_c03's NAND feeds the multiplexer's A0, and the multiplexer takes the scan chain at
# A1 ahead of the nearest scan flop on the spare flop's clock net and feeds the spare flop, whose Q takes over that
# flop's scan input
cat > "$work/spare_use.tcl" <<'TCL'
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[string match spare_c* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
set flop [$block findInst spare_c03_dfrbpq_1_0]
set mux [$block findInst spare_c03_mux2_2_0]
set gate [$block findInst spare_c03_nand2_2_0]
foreach inst [list $flop $mux $gate] {
    $inst setDoNotTouch 0
}

# Pick the link
lassign [$flop getLocation] flop_x flop_y
set link NULL
foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    set inst [$iterm getInst]
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    if {[lsearch -exact [lmap other [[$scan_in getNet] getITerms] {$other isOutputSignal}] 1] < 0} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$link eq "NULL" || $distance < $link_distance} {
        set link $inst
        set link_distance $distance
    }
}
if {$link eq "NULL"} {
    error "no scan flop on the clock net of [$flop getName]"
}
puts "spare_use: link into [$link getName], [expr {$link_distance / 1000.0}] um from [$flop getName]"

# Move the pins
proc move {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}
set chain [[$link findITerm SCD] getNet]
set function [odb::dbNet_create $block spare_use_function]
set flag_d [odb::dbNet_create $block spare_use_d]
set flag_q [odb::dbNet_create $block spare_use_q]
move $gate A [[$link findITerm Q] getNet]
move $gate Y $function
move $mux A0 $function
move $mux A1 $chain
if {$::env(FAULT) ne "tied_select"} {
    move $mux S [[$link findITerm SCE] getNet]
}
move $mux X $flag_d
move $flop D $flag_d
move $flop Q $flag_q
move $link SCD $flag_q
foreach inst [list $mux $gate] {
    $inst setDoNotTouch 1
}
write_db $::env(OUT_DB)
TCL
for fault in none tied_select; do
    if ! PLACED_DB=$flow_dir/place.odb OUT_DB=$work/spare_use_$fault.odb FAULT=$fault \
            openroad -no_init -no_splash -exit "$work/spare_use.tcl" > "$work/spare_use_$fault.log" 2>&1; then
        echo "FAIL spare_use_$fault: see $work/spare_use_$fault.log"
        exit 1
    fi
done
grep -h "^spare_use:" "$work/spare_use_none.log"

# Write the lists of used spares
{
    echo "instance,master,cluster,region,use,distance_um"
    echo 'spare_c03_dfrbpq_1_0,sg13g2_dfrbpq_1,spare_c03,main_band,"flag flop, scan linked",0.0'
    echo 'spare_c03_mux2_2_0,sg13g2_mux2_2,spare_c03,main_band,"scan mux",0.0'
    echo "spare_c03_nand2_2_0,sg13g2_nand2_2,spare_c03,main_band,gate,0.0"
} > "$work/used.csv"
grep -v nand2 "$work/used.csv" > "$work/used_unlisted.csv"
{ cat "$work/used.csv"; echo "spare_c03_nor2_2_0,sg13g2_nor2_2,spare_c03,main_band,gate,0.0"; } > "$work/used_tied.csv"
{ cat "$work/used.csv"; echo 'spare_c03_nor2_2_0,sg13g2_nor2_2,"spare_c03,main_band,gate'; } > "$work/used_unparsable.csv"

# Used spares: the listed use passes, each fault fails
echo "check_floorplan_bad: spares used and listed"
if env FLOORPLAN_DB=$flow_dir/floorplan.odb PLACED_DB=$work/spare_use_none.odb USED_SPARES=$work/used.csv \
        openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/spare_use_check.log" 2>&1 \
        && grep -q "^PASS spare_used" "$work/spare_use_check.log" && grep -q "^PASS chain:.*spliced spare_c03_dfrbpq_1_0" "$work/spare_use_check.log"; then
    echo "PASS spare_use: $(grep -m1 "spliced" "$work/spare_use_check.log")"
    passed=$((passed + 1))
else
    echo "FAIL spare_use: the check did not pass the listed use, see $work/spare_use_check.log"
    grep "^FAIL" "$work/spare_use_check.log" | head -5
    failed=$((failed + 1))
fi
expect_failure used_unlisted "^FAIL spare_ties.*spare_c03_nand2_2_0" "$work/used_unlisted_check.log" \
    env FLOORPLAN_DB=$flow_dir/floorplan.odb PLACED_DB=$work/spare_use_none.odb USED_SPARES=$work/used_unlisted.csv \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
expect_failure used_tied "^FAIL spare_used.*spare_c03_nor2_2_0" "$work/used_tied_check.log" \
    env FLOORPLAN_DB=$flow_dir/floorplan.odb PLACED_DB=$work/spare_use_none.odb USED_SPARES=$work/used_tied.csv \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
expect_failure used_list_missing "^FAIL check_floorplan: USED_SPARES" "$work/used_missing_check.log" \
    env FLOORPLAN_DB=$flow_dir/floorplan.odb PLACED_DB=$work/spare_use_none.odb USED_SPARES=$work/none.csv \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
expect_failure used_list_unparsable "^FAIL check_floorplan: USED_SPARES.*cannot parse line 5" "$work/used_unparsable_check.log" \
    env FLOORPLAN_DB=$flow_dir/floorplan.odb PLACED_DB=$work/spare_use_none.odb USED_SPARES=$work/used_unparsable.csv \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
expect_failure splice_tied_select "^FAIL chain:" "$work/splice_tied_check.log" \
    env FLOORPLAN_DB=$flow_dir/floorplan.odb PLACED_DB=$work/spare_use_tied_select.odb USED_SPARES=$work/used.csv \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Decap off the plan: every other decap cell taken out of the routed layout
if [ -n "$routed_db" ]; then
    cat > "$work/decap_fault.tcl" <<'TCL'
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set n 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]] && [incr n] % 2} {
        odb::dbInst_destroy $inst
    }
}
write_db $::env(OUT_DB)
TCL
    if ! ROUTED_DB=$routed_db OUT_DB=$work/decap_half.odb \
            openroad -no_init -no_splash -exit "$work/decap_fault.tcl" > "$work/decap_fault.log" 2>&1; then
        echo "FAIL decap_half: see $work/decap_fault.log"
        exit 1
    fi
    expect_failure decap_half "^FAIL decap_total" "$work/decap_half_check.log" \
        env ROUTED_DB=$work/decap_half.odb openroad -no_init -no_splash -exit scripts/check_decap.tcl
    expect_failure decap_missing_database "^FAIL check_decap: ROUTED_DB" "$work/decap_missing.log" \
        env ROUTED_DB=$work/none.odb openroad -no_init -no_splash -exit scripts/check_decap.tcl
else
    echo "check_floorplan_bad: decap faults not tried, no routed database given (the decap goes in at routing)"
fi

expect_failure moved_macro "^FAIL free_channel" "$work/moved.log" \
    env FLOORPLAN_DB=$flow_dir/floorplan.odb PLACED_DB=$work/moved.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
expect_failure missing_database "^FAIL check_floorplan: PLACED_DB" "$work/missing.log" \
    env FLOORPLAN_DB=$flow_dir/floorplan.odb PLACED_DB=$work/none.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

echo "check_floorplan_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
