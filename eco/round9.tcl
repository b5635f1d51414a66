# Timing ECO round 9: buffer pairs in series

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extract.tcl
set eco_func_sdc $flow_root/flow/constraints/alrescha_eco120_func.sdc

# Load round 8's layout with its own extracted parasitics
eco_extract $::env(IN_DB) $::env(REPORT_DIR)/parasitics
eco_load $::env(IN_DB) $::env(REPORT_DIR)/parasitics
eco_report start
eco_snapshot
eco_freeze
eco_start_routing

# Find buffers that drive nothing but another buffer on the near-failing paths
# Round 8 ended 76 ps short on u_direction.stage1_vertical[53], whose last 0.35 ns are two buffers in series: round
# 3's sg13g2_buf_4 at the o21ai_1 driver, then the repair's buf_8 that drives the register. The resizer's own buffer
# removal crashes on this layout (round 6), so the round merges such pairs itself: the first buffer takes the second's
# loads and the stronger of the two masters, and the second goes.
set block [ord::get_db_block]
set pairs [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 10 -slack_max 0.1] {
    set pins [[$path_end path] pins]
    if {[lindex $pins 0] eq [$path_end pin]} {
        set pins [lreverse $pins]
    }
    set previous ""
    foreach pin $pins {
        if {[get_property $pin direction] ne "output"} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master]} {
            set previous ""
            continue
        }
        if {$previous ne ""} {
            set first [$block findInst $previous]
            set loads [lmap iterm [[[$first findITerm X] getNet] getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 1 && ![$first isDoNotTouch] && ![$inst isDoNotTouch]} {
                dict set pairs [$inst getName] $previous
            }
        }
        set previous [$inst getName]
    }
}
puts "eco: [dict size $pairs] buffer pairs in series within 0.1 ns"

# Merge each pair into its first buffer
proc buffer_strength {master} {
    regexp {_(\d+)$} $master -> strength
    return $strength
}
set merged 0
set kept {}
dict for {second_name first_name} $pairs {
    set first [$block findInst $first_name]
    set second [$block findInst $second_name]
    if {$first eq "NULL" || $second eq "NULL" || [dict exists $pairs $first_name]} continue
    set first_master [[$first getMaster] getName]
    set second_master [[$second getMaster] getName]
    set out_net [[$second findITerm X] getNet]
    set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set middle_net [[$first findITerm X] getNet]
    [$second findITerm A] disconnect
    [$second findITerm X] disconnect
    odb::dbInst_destroy $second
    odb::dbNet_destroy $middle_net
    [$first findITerm X] disconnect
    [$first findITerm X] connect $out_net
    if {[buffer_strength $second_master] > [buffer_strength $first_master]} {
        $first swapMaster [[ord::get_db] findMaster $second_master]
    }
    lappend kept $first
    puts "eco: merged $first_name ($first_master) and $second_name ($second_master) into [[$first getMaster] getName]"
    incr merged
}
puts "eco: merged $merged pairs"
eco_report repaired

# Legalize the merged buffers with their neighbours free
# As in round 5, a stronger buffer may find no gap among locked cells. Cells within 15 um of a merged buffer may
# shift, and they count as moved. Registers, clock cells and spares stay.
set reach [ord::microns_to_dbu 15.0]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    if {[dict exists $cells_before [$inst getName]] && [dict get $cells_before [$inst getName]] ne [cell_state $inst]} continue
    lassign [$inst getLocation] x y
    set near 0
    if {![$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
        foreach buffer $kept {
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

eco_finish $::env(OUT_DB) $::env(REPORT_DIR)
