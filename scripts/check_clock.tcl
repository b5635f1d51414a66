# Pixel clock insertion delay and skew

source [file dirname [info script]]/../flow/scripts/settings.tcl
set database $::env(CHECK_DATABASE)
set corner $::env(CHECK_CORNER)
set insertion_target 2.7
if {[info exists ::env(INSERTION_TARGET_NS)]} {
    set insertion_target $::env(INSERTION_TARGET_NS)
}
set skew_target 0.6
if {[info exists ::env(SKEW_TARGET_NS)]} {
    set skew_target $::env(SKEW_TARGET_NS)
}
puts "check_clock: clk_pix on [file tail $database] at the $corner corner"

# Load one corner
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Extract a routed layout, estimate a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    puts "check_clock: extracting the routed wires at the corner's end of the RC spread"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    set rc_factor [dict get {slow 1.12 fast 0.88} $corner]
    adjust_rc -res_factor $rc_factor -cc_factor $rc_factor -gndc_factor $rc_factor
    set spef_file [file rootname $database]_check_clock_$corner.spef
    write_spef $spef_file
    read_spef $spef_file
} else {
    puts "check_clock: estimating wires from placement"
    estimate_parasitics -placement
}

# Collect the sinks
# Flop clock pins and the macros' A_CLK pins count. Clock gates are part of the tree, not sinks.
set sinks [get_pins -quiet [all_registers -clock clk_pix -edge_triggered -clock_pins]]
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins [$inst getName]/A_CLK
    }
}
set sinks [concat $sinks [get_pins $macro_pins]]
puts "check_clock: [llength $sinks] sinks, [llength $macro_pins] of them macro clock pins"

# Measure the late rising arrival at each sink
set latest -1e30
set earliest 1e30
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        puts "check_clock: FAIL, no clock arrival at [get_full_name $pin]"
        exit 1
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
}
if {[llength $sinks] < 2 || [llength $macro_pins] == 0} {
    puts "check_clock: FAIL, too few sinks to measure"
    exit 1
}
set skew [expr {$latest - $earliest}]
puts [format "check_clock: latest %.3f ns at %s" $latest $latest_pin]
puts [format "check_clock: earliest %.3f ns at %s" $earliest $earliest_pin]

# Judge against the targets
set failed 0
if {$latest > $insertion_target} {
    set failed 1
}
if {$skew > $skew_target} {
    set failed 1
}
puts [format "check_clock: %s insertion %.3f ns (target %.3f), skew %.3f ns (target %.3f): %s" \
    $corner $latest $insertion_target $skew $skew_target [expr {$failed ? "FAIL" : "PASS"}]]
exit $failed
