# Timing ECO round 11: sizes kept only where they help, again

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extract.tcl
set eco_func_sdc $flow_root/flow/constraints/alrescha_eco120_func.sdc

# Load round 10's layout with its own extracted parasitics
eco_extract $::env(IN_DB) $::env(REPORT_DIR)/parasitics
eco_load $::env(IN_DB) $::env(REPORT_DIR)/parasitics
eco_report start
eco_snapshot
eco_freeze
eco_start_routing

# Collect the drivers on the ten worst paths into each endpoint within 20 ps of failing
# Round 10 kept nine sizes for an estimated +6 ps, and its layout came out 44 ps short on five direction endpoints:
# the nets of a resized cell are routed again, and their new wires are longer than the old ones that the estimate
# keeps. The round is repeated on round 10's own extraction, each size tried alone as there.
set block [ord::get_db_block]
set candidates {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 10 -slack_max 0.02] {
    foreach pin [[$path_end path] pins] {
        if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output"} continue
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        set name [get_full_name $pin]
        if {$name ni $candidates} {
            lappend candidates $name
        }
    }
}
puts "eco: [llength $candidates] drivers on the near-failing paths"

proc timing_score {} {
    list [sta::total_negative_slack -max] [sta::worst_slack -max]
}
proc better {before after} {
    lassign $before tns wns
    lassign $after new_tns new_wns
    expr {$new_tns > $tns + 1e-12 && $new_wns >= $wns - 1e-13}
}

# Try the next drive strength of each driver
set db [ord::get_db]
set resized 0
foreach name $candidates {
    set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_.+_)(\d+)$} $master -> stem strength]} continue
    set next ""
    foreach step {2 4 8 16} {
        if {$step > $strength && [$db findMaster $stem$step] ne "NULL"} {
            set next $stem$step
            break
        }
    }
    if {$next eq ""} continue
    set before [timing_score]
    $inst swapMaster [$db findMaster $next]
    if {[better $before [timing_score]]} {
        puts "eco: kept [$inst getName] $master -> $next"
        incr resized
    } else {
        $inst swapMaster [$db findMaster $master]
    }
}
puts "eco: resized $resized drivers"

eco_report repaired

eco_finish $::env(OUT_DB) $::env(REPORT_DIR)
