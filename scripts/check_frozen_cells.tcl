# Frozen macros and sequential cells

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

# Macros and sequential cells of a database, by instance name
proc frozen_cells {label path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    set cells [dict create]
    set counts [dict create macro 0 flip-flop 0 latch-or-clock-gate 0]
    set total 0
    foreach inst [$block getInsts] {
        incr total
        set master [$inst getMaster]
        set class [master_class $master]
        if {$class eq "none"} {
            continue
        }
        dict incr counts $class
        dict set cells [$inst getName] [list $class [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "check_frozen_cells: %s %s: %d instances, %d macros, %d flip-flops, %d latches or clock gates" \
              $label [file tail $path] $total [dict get $counts macro] [dict get $counts flip-flop] \
              [dict get $counts latch-or-clock-gate]]
    odb::dbDatabase_destroy $database
    return [list $cells $counts $dbu]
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
    lassign [frozen_cells start $::env(START_DB)] start_cells start_counts dbu
    puts "check_frozen_cells: reading $::env(REVISION_DB)"
    lassign [frozen_cells revision $::env(REVISION_DB)] revision_cells revision_counts revision_dbu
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
            lappend faults [format "location (%.3f, %.3f) -> (%.3f, %.3f) um" \
                                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                                [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]]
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

    # Report
    puts "check_frozen_cells: $unchanged of [dict size $start_cells] start cells unchanged,\
          [llength $mismatches] mismatches"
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
