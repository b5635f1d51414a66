#!/usr/bin/env bash
# Frozen cell check on bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

start_db=${1:-build/flow/6_final.odb}
unset FROZEN_SPARES_USED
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

# Write an unchanged copy, a copy with four flop and two spare faults, and a copy without spares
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

# Pick a spare inverter and a spare NAND gate
set spares {}
set spare_names {}
set inverters {}
set gates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    lappend spares $inst
    lappend spare_names $name
    switch [[$inst getMaster] getName] {
        sg13g2_inv_2 {lappend inverters $name}
        sg13g2_nand2_2 {lappend gates $name}
    }
}
if {[llength $inverters] == 0 || [llength $gates] == 0} {
    puts "write_copies: no spare sg13g2_inv_2 or sg13g2_nand2_2"
    exit 1
}
set moved_spare [lindex [lsort $inverters] 0]
set retied_spare [lindex [lsort $gates] 0]

# Move the spare inverter east by one site
set inst [$block findInst $moved_spare]
lassign [$inst getLocation] spare_x spare_y
$inst setLocation [expr {$spare_x + $site_width}] $spare_y
puts "write_copies: moved $moved_spare by $site_width database units"

# Tie input A of the spare gate to another tie cell of its cluster
set input [[$block findInst $retied_spare] findITerm A]
set old_net [$input getNet]
set cluster [join [lrange [split $retied_spare _] 0 1] _]
set old_tie ""
set new_tie ""
set new_net NULL
foreach tie_cell [lsort [lsearch -all -inline $spare_names ${cluster}_tie*]] {
    foreach iterm [[$block findInst $tie_cell] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set tie $tie_cell/[[$iterm getMTerm] getName]
        if {[$iterm getNet] eq $old_net} {
            set old_tie $tie
        } elseif {$new_tie eq "" && [$iterm getNet] ne "NULL"} {
            set new_tie $tie
            set new_net [$iterm getNet]
        }
    }
}
if {$old_tie eq "" || $new_tie eq ""} {
    puts "write_copies: no second tie cell for $retied_spare/A in $cluster"
    exit 1
}

# Clear dont_touch on the gate and both tie nets first, since odb refuses to reconnect them otherwise
[$block findInst $retied_spare] setDoNotTouch 0
$old_net setDoNotTouch 0
$new_net setDoNotTouch 0
$input disconnect
$input connect $new_net
puts "write_copies: tied $retied_spare/A to $new_tie instead of $old_tie"

write_db $::env(BAD_DB)
set file [open $::env(FAULTS) w]
puts $file "$moved\n$resized\n$removed\nfrozen_test_added_flop\n$moved_spare\n$retied_spare\n$old_tie -> $new_tie"
close $file

# Remove every spare for a start that the check must refuse
# The faults above stay in this copy, which does not matter, since the check stops before it compares. The
# spares and their nets are freed of dont_touch first, since odb refuses to destroy them otherwise.
foreach inst $spares {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $inst
}
puts "write_copies: removed [llength $spares] spare cells"
write_db $::env(BARE_DB)
set file [open $::env(FAULTS) a]
puts $file [llength $spares]
close $file
TCL
# Write a copy with one spare removed and one spare added, and nothing else changed
cat > "$work/write_spare_copy.tcl" <<'TCL'
read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set inverters {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_inv_2"} {
        lappend inverters [$inst getName]
    }
}
if {[llength $inverters] == 0} {
    puts "write_spare_copy: no spare sg13g2_inv_2"
    exit 1
}

# Remove the first spare inverter, freeing it and its nets of dont_touch, since odb refuses to destroy it otherwise
set removed [lindex [lsort $inverters] 0]
set inst [$block findInst $removed]
lassign [$inst getLocation] x y
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $inst
puts "write_spare_copy: removed spare $removed"

# Add a spare inverter of a name that the start lacks, in the removed one's place
set added [odb::dbInst_create $block [$db findMaster sg13g2_inv_2] spare_frozen_test_added]
$added setLocation $x $y
$added setPlacementStatus PLACED
puts "write_spare_copy: added spare spare_frozen_test_added"
write_db $::env(SPARE_DB)
set file [open $::env(FAULTS) w]
puts $file "$removed\nspare_frozen_test_added"
close $file
TCL

echo "check_frozen_cells_bad: writing an unchanged, a faulty and a spare-less copy of $start_db"
START_DB=$start_db GOOD_DB=$work/unchanged.odb BAD_DB=$work/faulty.odb BARE_DB=$work/no_spares.odb \
    FAULTS=$work/faults.txt "${openroad_cmd[@]}" "$work/write_copies.tcl" > "$work/write_copies.log" 2>&1 \
    || { tail -5 "$work/write_copies.log"; fail "openroad could not write the copies"; }
grep "^write_copies:" "$work/write_copies.log"
echo "check_frozen_cells_bad: writing a copy of $start_db with a spare removed and a spare added"
START_DB=$start_db SPARE_DB=$work/spare_changes.odb FAULTS=$work/spare_faults.txt \
    "${openroad_cmd[@]}" "$work/write_spare_copy.tcl" > "$work/write_spare_copy.log" 2>&1 \
    || { tail -5 "$work/write_spare_copy.log"; fail "openroad could not write the spare copy"; }
grep "^write_spare_copy:" "$work/write_spare_copy.log"
for copy in unchanged faulty no_spares spare_changes; do
    [ -s "$work/$copy.odb" ] || fail "the copy $copy.odb is missing"
done
mapfile -t faults < "$work/faults.txt"
[ "${#faults[@]}" -eq 8 ] || fail "expected 8 lines in $work/faults.txt, found ${#faults[@]}"
spare_count=${faults[7]}
mapfile -t spare_faults < "$work/spare_faults.txt"
[ "${#spare_faults[@]}" -eq 2 ] || fail "expected 2 lines in $work/spare_faults.txt, found ${#spare_faults[@]}"

# Write the lists of used spares
printf '# Spares used by the revision\n\n%s\n%s\n' "${faults[4]}" "${faults[5]}" > "$work/used.txt"
printf 'spare_c99_unknown_0\n' > "$work/unknown.txt"

run_check() {
    local label=$1 revision=$2 start=${3:-$start_db}
    START_DB=$start REVISION_DB=$revision "${openroad_cmd[@]}" scripts/check_frozen_cells.tcl \
        > "$work/$label.log" 2>&1
}

# Run a case that must fail
run_failing() {
    local label=$1
    if run_check "$@"; then
        echo "FAIL $label: the check passed"
        failed=$((failed + 1))
        return 1
    fi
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

reject() {
    local label=$1 pattern=$2
    if grep -qF -- "$pattern" "$work/$label.log"; then
        echo "FAIL $label: $(grep -m1 -F -- "$pattern" "$work/$label.log")"
        failed=$((failed + 1))
    else
        echo "PASS $label: no line matching '$pattern'"
        passed=$((passed + 1))
    fi
}

# Check the unchanged copy, which must pass
echo "check_frozen_cells_bad: checking the unchanged copy"
if run_check unchanged "$work/unchanged.odb"; then
    expect unchanged "check_frozen_cells: PASS"
    expect unchanged "$spare_count spare cells compared and 0 listed as used, $spare_count unchanged, 0 mismatches"
else
    echo "FAIL unchanged: the check failed, see $work/unchanged.log"
    failed=$((failed + 1))
fi

# Check the faulty copy, which must fail on each fault
echo "check_frozen_cells_bad: checking the faulty copy"
if run_failing faulty "$work/faulty.odb"; then
    expect faulty "check_frozen_cells: FAIL"
    expect faulty "MISMATCH changed flip-flop ${faults[0]}: location"
    expect faulty "MISMATCH changed flip-flop ${faults[1]}: master sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2"
    expect faulty "MISMATCH removed flip-flop ${faults[2]} (sg13g2_sdfrbpq_1)"
    expect faulty "MISMATCH added flip-flop ${faults[3]} (sg13g2_sdfrbpq_1)"
    expect faulty "start cells unchanged, 4 mismatches"
    expect faulty "MISMATCH changed spare ${faults[4]}: location"
    expect faulty "MISMATCH changed spare ${faults[5]}: input A tie ${faults[6]}"
    expect faulty "$spare_count spare cells compared and 0 listed as used, $((spare_count - 2)) unchanged, 2 mismatches"
fi

# Check the faulty copy with the two spares listed as used, which must still fail on the flops
echo "check_frozen_cells_bad: checking the faulty copy with $work/used.txt"
if FROZEN_SPARES_USED=$work/used.txt run_failing faulty_used "$work/faulty.odb"; then
    expect faulty_used "check_frozen_cells: FAIL"
    expect faulty_used "MISMATCH changed flip-flop ${faults[0]}: location"
    expect faulty_used "start cells unchanged, 4 mismatches"
    expect faulty_used "$((spare_count - 2)) spare cells compared and 2 listed as used, $((spare_count - 2)) unchanged, 0 mismatches"
    reject faulty_used "MISMATCH changed spare"
fi

# Check the copy with a removed and an added spare, which must fail on both and on nothing else
echo "check_frozen_cells_bad: checking the copy with a removed and an added spare"
if run_failing spare_changes "$work/spare_changes.odb"; then
    expect spare_changes "check_frozen_cells: FAIL"
    expect spare_changes "MISMATCH removed spare ${spare_faults[0]} (sg13g2_inv_2)"
    expect spare_changes "MISMATCH added spare ${spare_faults[1]} (sg13g2_inv_2)"
    expect spare_changes "start cells unchanged, 0 mismatches"
    expect spare_changes "$((spare_count + 1)) spare cells compared and 0 listed as used, $((spare_count - 1)) unchanged, 2 mismatches"
    reject spare_changes "MISMATCH changed"
fi

# Check lists of used spares that the check must refuse
echo "check_frozen_cells_bad: checking a list with an unknown spare"
if FROZEN_SPARES_USED=$work/unknown.txt run_failing unknown_used "$work/unchanged.odb"; then
    expect unknown_used "FROZEN_SPARES_USED names spare_c99_unknown_0, which is not a spare cell of the start"
fi
echo "check_frozen_cells_bad: checking a list that does not exist"
if FROZEN_SPARES_USED=$work/none.txt run_failing unreadable_used "$work/unchanged.odb"; then
    expect unreadable_used "FROZEN_SPARES_USED: can't read"
fi

# Check a start without spares, which must fail
echo "check_frozen_cells_bad: checking a start without spares"
if run_failing no_spares "$work/unchanged.odb" "$work/no_spares.odb"; then
    expect no_spares "the start database holds no spare cell"
fi

# Check a revision that does not exist, which must fail
echo "check_frozen_cells_bad: checking a missing revision"
if run_failing missing "$work/none.odb"; then
    expect missing "REVISION_DB is not set or not readable"
fi

echo "check_frozen_cells_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || fail "$failed cases"
echo "check_frozen_cells_bad: PASS"
