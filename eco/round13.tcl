# Timing ECO round 13: macro read pins under their load limit

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extract.tcl
set eco_func_sdc $flow_root/flow/constraints/alrescha_eco120_func.sdc

# Load round 12's layout with its own extracted parasitics
eco_extract $::env(IN_DB) $::env(REPORT_DIR)/parasitics
eco_load $::env(IN_DB) $::env(REPORT_DIR)/parasitics
eco_report start
eco_snapshot
eco_freeze
eco_start_routing

# Find the macro output nets within 10% of the macro's 64 fF pin limit at the slow corner
# signoff failed round 12 on u_calib.u_ram1.u_macro/A_DOUT[49] at 65.26 fF. Its net was not changed, but round 5's
# new read wires of u_ram1 run beside its 234 um to the first buffer and added coupling. The first buffer of such a
# net moves to 10 um off the macro's pin edge, as round 5 placed its strong buffers, so that the pin drives a short
# wire and the buffer the long one.
set block [ord::get_db_block]
set limit_pf 0.0576
set moved {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        sta::redirect_string_begin
        report_net -scene slow -digits 5 [$net getName]
        set text [sta::redirect_string_end]
        # The report gives a range when rise and fall differ, and the larger end is taken
        if {![regexp {Total capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $text -> low_pf high_pf]} {
            error "eco: no capacitance in the report of [$net getName]"
        }
        set load_pf [expr {$high_pf eq "" ? $low_pf : max($low_pf, $high_pf)}]
        if {$load_pf < $limit_pf} continue
        set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        set buffer [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]} {
            error "eco: [$macro getName]/[[$iterm getMTerm] getName] carries [format %.4f $load_pf] pF without a single buffer to move"
        }
        set box [$iterm getBBox]
        set macro_box [$macro getBBox]
        set offset [ord::microns_to_dbu 10.0]
        if {2 * [$box yCenter] > [$macro_box yMin] + [$macro_box yMax]} {
            set y [expr {[$macro_box yMax] + $offset}]
        } else {
            set y [expr {[$macro_box yMin] - $offset - [[$buffer getMaster] getHeight]}]
        }
        $buffer setLocation [$box xMin] $y
        lappend moved $buffer
        puts [format "eco: %s/%s %.4f pF, moved %s to the pin" [$macro getName] [[$iterm getMTerm] getName] $load_pf \
                  [$buffer getName]]
    }
}
puts "eco: moved [llength $moved] buffers"

# Legalize the moved buffers with their neighbours free
# As in round 5, cells within 15 um of a moved buffer may shift and count as moved. Registers, clock cells and spares
# stay.
set reach [ord::microns_to_dbu 15.0]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    if {[dict exists $cells_before [$inst getName]] && [dict get $cells_before [$inst getName]] ne [cell_state $inst]} continue
    lassign [$inst getLocation] x y
    set near 0
    if {![$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
        foreach buffer $moved {
            lassign [$buffer getLocation] bx by
            if {abs($x - $bx) < $reach && abs($y - $by) < $reach} {
                set near 1
                break
            }
        }
    }
    if {!$near} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
eco_report repaired

eco_finish $::env(OUT_DB) $::env(REPORT_DIR)
