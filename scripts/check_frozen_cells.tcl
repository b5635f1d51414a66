# Frozen macros, sequential cells and spares

set mismatch_limit 20
set failed 0
set mismatches {}
proc mismatch {text} {
    global mismatches
    lappend mismatches $text
}

# Class of a master
# Macros are the blocks of the LEF. A standard cell is sequential when its Liberty view has a timing check
# (setup or hold) against a clock pin: a flip-flop if it also has a clock-to-output arc, else a latch or clock gate.
# A cell with signal pins and no Liberty view can't be judged, so it stops the check.
proc master_class {master} {
    global class_cache
    set name [$master getName]
    if {[info exists class_cache($name)]} {
        return $class_cache($name)
    }
    set class none
    if {[$master isBlock]} {
        set class macro
    } else {
        set cell [sta::find_liberty_cell $name]
        if {$cell eq "NULL" || $cell eq ""} {
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    error "master $name has signal pins and no Liberty view"
                }
            }
        } else {
            set roles {}
            foreach arc_set [$cell timing_arc_sets] {
                lappend roles [$arc_set role]
            }
            if {"Reg Clk to Q" in $roles} {
                set class flip-flop
            } elseif {"setup" in $roles || "hold" in $roles} {
                set class latch-or-clock-gate
            }
        }
    }
    set class_cache($name) $class
    return $class
}

# Tie of a spare input
# The tie is the driver of the input's net, so that a spare keeps its tie even if a tool renames the net.
proc input_tie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "no net"
    }
    set drivers {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lappend drivers [[$other getInst] getName]/[[$other getMTerm] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            lappend drivers "port [$bterm getName]"
        }
    }
    if {[llength $drivers] == 0} {
        return "no driver"
    }
    return [join [lsort $drivers] " and "]
}

# Macros, sequential cells and spares of a database, by instance name
proc frozen_cells {label path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    set cells [dict create]
    set spares [dict create]
    set counts [dict create macro 0 flip-flop 0 latch-or-clock-gate 0]
    set total 0
    foreach inst [$block getInsts] {
        incr total
        set name [$inst getName]
        set master [$inst getMaster]
        set class [master_class $master]
        set place [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[string match spare_* $name]} {
            set ties [dict create]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    dict set ties [[$iterm getMTerm] getName] [input_tie $iterm]
                }
            }
            dict set spares $name [list $class {*}$place $ties]
        }
        if {$class eq "none"} {
            continue
        }
        dict incr counts $class
        dict set cells $name [list $class {*}$place]
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "check_frozen_cells: %s %s: %d instances, %d macros, %d flip-flops, %d latches or clock gates" \
              $label [file tail $path] $total [dict get $counts macro] [dict get $counts flip-flop] \
              [dict get $counts latch-or-clock-gate]]
    puts "check_frozen_cells: $label [file tail $path]: [dict size $spares] spare cells"
    odb::dbDatabase_destroy $database
    return [list $cells $counts $dbu $spares]
}

# Location in micrometres
proc location_text {x y dbu} {
    return [format "(%.3f, %.3f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

if {[catch {
    source [file dirname [info script]]/../flow/scripts/settings.tcl
    foreach variable {START_DB REVISION_DB} {
        if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
            error "$variable is not set or not readable"
        }
    }

    # Load the slow corner's Liberty for the cell classes
    foreach lib [dict get $corner_libs slow] {
        read_liberty $lib
    }

    # Collect both databases
    puts "check_frozen_cells: reading $::env(START_DB)"
    lassign [frozen_cells start $::env(START_DB)] start_cells start_counts dbu start_spares
    puts "check_frozen_cells: reading $::env(REVISION_DB)"
    lassign [frozen_cells revision $::env(REVISION_DB)] revision_cells revision_counts revision_dbu revision_spares
    if {$dbu != $revision_dbu} {
        error "database units differ: $dbu and $revision_dbu per um"
    }

    # Refuse a start without the cells that the check protects
    if {[dict get $start_counts macro] != [dict size $macro_plan]} {
        error "the start database holds [dict get $start_counts macro] macros, the plan [dict size $macro_plan]"
    }
    if {[dict get $start_counts flip-flop] == 0} {
        error "the start database holds no flip-flop"
    }
    if {[dict size $start_spares] == 0} {
        error "the start database holds no spare cell"
    }

    # Read the spares that the revision uses
    # A set but empty or unreadable FROZEN_SPARES_USED stops the check rather than holding every spare, since a
    # mistyped path would otherwise hide the revision's list.
    set used [dict create]
    if {[info exists ::env(FROZEN_SPARES_USED)]} {
        set used_path $::env(FROZEN_SPARES_USED)
        if {[catch {
            set channel [open $used_path r]
            set lines [split [read $channel] \n]
            close $channel
        }]} {
            error "FROZEN_SPARES_USED: can't read '$used_path'"
        }
        foreach line $lines {
            set name [string trim $line]
            if {$name eq "" || [string index $name 0] eq "#"} {
                continue
            }
            if {![dict exists $start_spares $name]} {
                error "FROZEN_SPARES_USED names $name, which is not a spare cell of the start"
            }
            dict set used $name 1
        }
        puts "check_frozen_cells: $used_path lists [dict size $used] spare cells as used"
    }

    # Compare every start cell with the revision
    set unchanged 0
    dict for {name start} $start_cells {
        lassign $start class master x y orient
        if {![dict exists $revision_cells $name]} {
            mismatch "removed $class $name ($master)"
            continue
        }
        lassign [dict get $revision_cells $name] new_class new_master new_x new_y new_orient
        set faults {}
        if {$new_master ne $master} {
            lappend faults "master $master -> $new_master"
        }
        if {$new_x != $x || $new_y != $y} {
            lappend faults "location [location_text $x $y $dbu] -> [location_text $new_x $new_y $dbu] um"
        }
        if {$new_orient ne $orient} {
            lappend faults "orientation $orient -> $new_orient"
        }
        if {[llength $faults] > 0} {
            mismatch "changed $class $name: [join $faults {, }]"
        } else {
            incr unchanged
        }
    }

    # Look for cells that the start lacks
    dict for {name revision} $revision_cells {
        if {![dict exists $start_cells $name]} {
            lassign $revision class master
            mismatch "added $class $name ($master)"
        }
    }

    set cell_mismatches [llength $mismatches]

    # Compare every spare of the start with the revision, except the used ones
    # Master and place of a spare flop are left to the flop rule above, so that a moved spare flop is reported once.
    set spares_compared 0
    set spares_unchanged 0
    dict for {name start} $start_spares {
        if {[dict exists $used $name]} {
            continue
        }
        incr spares_compared
        lassign $start class master x y orient ties
        if {![dict exists $revision_spares $name]} {
            mismatch "removed spare $name ($master)"
            continue
        }
        lassign [dict get $revision_spares $name] new_class new_master new_x new_y new_orient new_ties
        set faults {}
        if {$class eq "none"} {
            if {$new_master ne $master} {
                lappend faults "master $master -> $new_master"
            }
            if {$new_x != $x || $new_y != $y} {
                lappend faults "location [location_text $x $y $dbu] -> [location_text $new_x $new_y $dbu] um"
            }
            if {$new_orient ne $orient} {
                lappend faults "orientation $orient -> $new_orient"
            }
        }
        dict for {pin tie} $ties {
            if {![dict exists $new_ties $pin]} {
                lappend faults "input $pin missing"
            } elseif {[dict get $new_ties $pin] ne $tie} {
                lappend faults "input $pin tie $tie -> [dict get $new_ties $pin]"
            }
        }
        foreach pin [dict keys $new_ties] {
            if {![dict exists $ties $pin]} {
                lappend faults "input $pin added"
            }
        }
        if {[llength $faults] > 0} {
            mismatch "changed spare $name: [join $faults {, }]"
        } else {
            incr spares_unchanged
        }
    }

    # Look for spares that the start lacks
    dict for {name revision} $revision_spares {
        if {![dict exists $start_spares $name]} {
            incr spares_compared
            mismatch "added spare $name ([lindex $revision 1])"
        }
    }

    # Report
    puts "check_frozen_cells: $unchanged of [dict size $start_cells] start cells unchanged,\
          $cell_mismatches mismatches"
    puts "check_frozen_cells: $spares_compared spare cells compared and [dict size $used] listed as used,\
          $spares_unchanged unchanged, [expr {[llength $mismatches] - $cell_mismatches}] mismatches"
    foreach text [lrange $mismatches 0 [expr {$mismatch_limit - 1}]] {
        puts "MISMATCH $text"
    }
    if {[llength $mismatches] > $mismatch_limit} {
        puts "check_frozen_cells: [expr {[llength $mismatches] - $mismatch_limit}] more mismatches not printed"
    }
    if {[llength $mismatches] > 0} {
        set failed 1
    }
} error]} {
    puts "check_frozen_cells: $error"
    set failed 1
}

if {$failed} {
    puts "check_frozen_cells: FAIL"
    exit 1
}
puts "check_frozen_cells: PASS"
exit 0
