# Timing at a given pixel period

source [file dirname [info script]]/../flow/scripts/settings.tcl
foreach var {TIME_DATABASE TIME_SPEF TIME_CORNER TIME_MODE TIME_REPORT} {
    if {![info exists ::env($var)]} {
        puts "time_period: FAIL, $var is not set"
        exit 1
    }
}
set corner $::env(TIME_CORNER)
set mode $::env(TIME_MODE)
set npaths 5
if {[info exists ::env(TIME_PATHS)]} {
    set npaths $::env(TIME_PATHS)
}
set near 0.3
if {[info exists ::env(TIME_NEAR_NS)]} {
    set near $::env(TIME_NEAR_NS)
}
foreach file [list $::env(TIME_DATABASE) $::env(TIME_SPEF)] {
    if {![file readable $file]} {
        puts "time_period: FAIL, cannot read $file"
        exit 1
    }
}

# One corner per session, with the macro view's capacitance limit set at its tables' end as the flow does
set copy_dir [file normalize [file dirname $::env(TIME_REPORT)]]/lib
file mkdir $copy_dir
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    if {[string match *RM_IHPSG13_* [file tail $lib]]} {
        set file [open $lib]
        set text [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : 0.064}} [read $file]]
        close $file
        set lib $copy_dir/[file tail $lib]
        set file [open $lib w]
        puts -nonewline $file $text
        close $file
    }
    read_liberty -corner $corner $lib
}
read_db $::env(TIME_DATABASE)
set ::clock_tree_built 1
# The functional SDC is the level's own (TIME_FUNC_SDC, default the base's), which carries its period
if {[info exists ::env(TIME_FUNC_SDC)]} {
    set func_sdc $::env(TIME_FUNC_SDC)
}
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set_propagated_clock [all_clocks]
read_spef $::env(TIME_SPEF)

# Classes by the hierarchy that the flat names keep (u_unit.…); first match wins
# A path belongs to the class of its start and end: the later unit on the data flow decides, so a read from the
# line store into the window counts as a line-store read.
proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
        return $unit
    }
    if {[regexp {^[a-z_]+\[} $name] || [regexp {^[a-z_]+$} $name]} {
        return port
    }
    return other
}
proc class_of {from to} {
    set a [unit_of $from]
    set b [unit_of $to]
    if {$a eq "port" || $b eq "port"} {
        return ports
    }
    if {$a eq "u_line_store" || [string match *u_line_store* $from]} {
        return "line-store read"
    }
    if {$a eq "u_calib" || [string match *u_calib* $from]} {
        return "calibration table"
    }
    if {$a eq "u_mismatch" && $b eq "u_mismatch"} {
        return "mismatch loop"
    }
    if {$a in {u_direction u_fill} || $b in {u_direction u_fill}} {
        return "direction and fill"
    }
    return "other units"
}

set out [open $::env(TIME_REPORT) w]
set period [get_property [get_clocks clk_pix] period]
puts $out "time_period: [file tail $::env(TIME_DATABASE)], corner $corner, mode $mode, clk_pix period $period"
puts $out "constraints: [dict get [list func $func_sdc shift $shift_sdc] $mode]"
puts $out "parasitics: $::env(TIME_SPEF)"

foreach check {setup hold} {
    set delay [dict get {setup max hold min} $check]
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    # Every endpoint below the near margin, with its worst path's start
    set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $near -sort_by_slack]
    set classes [dict create]
    set unit_pairs [dict create]
    set failing 0
    foreach path $paths {
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        set class [class_of $from $to]
        set slack [get_property $path slack]
        if {![dict exists $classes $class]} {
            dict set classes $class [list 0 0 0.0 1e9]
        }
        lassign [dict get $classes $class] fail close total worst
        if {$slack < 0.0} {
            incr fail
            incr failing
            set total [expr {$total + $slack}]
            dict incr unit_pairs "[unit_of $from] -> [unit_of $to]"
        } else {
            incr close
        }
        dict set classes $class [list $fail $close $total [expr {min($worst, $slack)}]]
    }
    puts $out ""
    puts $out [format "%s: WNS %.3f ns, TNS %.3f ns, failing endpoints %d, endpoints below %.2f ns %d" \
                   $check $wns $tns $failing $near [llength $paths]]
    if {[llength $paths] > 0} {
        puts $out [format "  %-28s %8s %8s %10s %10s" class failing "0 to $near" "TNS ns" "worst ns"]
        foreach class [lsort [dict keys $classes]] {
            lassign [dict get $classes $class] fail close total worst
            puts $out [format "  %-28s %8d %8d %10.3f %10.3f" $class $fail $close $total $worst]
        }
    }
    if {$failing > 0} {
        puts $out "  failing, by start unit -> end unit:"
        foreach pair [lsort [dict keys $unit_pairs]] {
            puts $out [format "    %-40s %6d" $pair [dict get $unit_pairs $pair]]
        }
    }
}

# The mismatch loop's own slack, whatever its margin: worst setup path from a mismatch register to a mismatch register
if {$mode eq "func"} {
    set loop_cells [get_cells u_mismatch*]
    if {[llength $loop_cells] == 0} {
        close $out
        puts "time_period: FAIL, no cell of u_mismatch found"
        exit 1
    }
    set loop_paths [find_timing_paths -path_delay max -from $loop_cells -to $loop_cells -group_path_count 1]
    if {[llength $loop_paths] == 0} {
        close $out
        puts "time_period: FAIL, no path from u_mismatch to u_mismatch"
        exit 1
    }
    set loop_path [lindex $loop_paths 0]
    puts $out ""
    puts $out [format "mismatch loop: setup slack %.3f ns, %s -> %s" [get_property $loop_path slack] \
                   [get_full_name [get_property $loop_path startpoint]] [get_full_name [get_property $loop_path endpoint]]]
}
close $out

# Worst paths in full
if {$npaths > 0} {
    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count $npaths -endpoint_path_count 1 -fields {fanout cap slew} -sort_by_slack \
        -digits 3
    set text [sta::redirect_string_end]
    set out [open $::env(TIME_REPORT) a]
    puts $out "\nworst setup paths:\n$text"
    close $out
}
puts "time_period: wrote $::env(TIME_REPORT)"
exit 0
