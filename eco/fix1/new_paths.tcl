# Alrescha-HDR paths of metal change 1

source [file normalize [file dirname [info script]]/../../flow/scripts/settings.tcl]
foreach var {TIME_DATABASE TIME_SPEF TIME_CORNER TIME_MODE TIME_REPORT PINS_MOVED SPARES_USED} {
    if {![info exists ::env($var)]} {
        puts "new_paths: FAIL, $var is not set"
        exit 1
    }
}
set corner $::env(TIME_CORNER)
set mode $::env(TIME_MODE)

# Load one corner
# The macro view's capacitance limit is set at its tables' end, as the flow does.
set copy_dir [file normalize [file dirname $::env(TIME_REPORT)]]/lib_$corner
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
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set_propagated_clock [all_clocks]
read_spef $::env(TIME_SPEF)

# Collect the endpoints of the change: moved pins and the used spare flop's inputs
set endpoints {}
set file [open $::env(PINS_MOVED)]
while {[gets $file line] >= 0} {
    lappend endpoints [string map {\\ ""} [lindex $line 0]]
}
close $file
set file [open $::env(SPARES_USED)]
gets $file
while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[string match sg13g2_dfrbpq* [lindex $fields 1]]} {
        lappend endpoints [lindex $fields 0]/D [lindex $fields 0]/RESET_B
    }
}
close $file

# Report the worst setup and hold path to each endpoint
set out [open $::env(TIME_REPORT) w]
puts $out [format "%-44s %-6s %-6s %10s %10s" endpoint corner mode "setup ns" "hold ns"]
set failures {}
foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        puts "new_paths: FAIL, no pin $endpoint"
        exit 1
    }
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
        lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "untimed"}]
    }
    puts $out [format "%-44s %-6s %-6s %10s %10s" $endpoint $corner $mode {*}$slacks]

    # A scan input is untimed only in functional mode, where scan_en holds it off
    foreach slack $slacks check {setup hold} {
        if {$slack eq "untimed"} {
            if {!($mode eq "func" && [string match */SCD $endpoint])} {
                lappend failures "$endpoint $check untimed"
            }
        } elseif {$slack < 0} {
            lappend failures "$endpoint $check $slack ns"
        }
    }
}
foreach delay {max min} {
    puts $out [format "design worst %s slack %.3f ns" [dict get {max setup min hold} $delay] \
        [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
}

# Write the worst new paths in full
foreach endpoint $endpoints {
    sta::redirect_string_begin
    report_checks -to [get_pins $endpoint] -path_delay min_max -fields {fanout cap slew} -digits 3
    puts $out [sta::redirect_string_end]
}
close $out
puts "new_paths: wrote $::env(TIME_REPORT)"
if {[llength $failures]} {
    puts "new_paths: FAIL, [join $failures {; }]"
    exit 1
}
puts "new_paths: PASS, [llength $endpoints] endpoints met at $corner in $mode"
exit 0
