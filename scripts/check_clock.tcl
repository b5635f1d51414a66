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

# Hold each macro's clock to its read capture flops
# A level with a window requires each A_DOUT bit to drive flop D pins and antenna diodes only, and the macro's clock
# to arrive no later than the earliest of those flops and no more than the window's second figure before the latest.
if {[info exists ::env(MACRO_WINDOW_NS)]} {
    set macro_capture_window $::env(MACRO_WINDOW_NS)
}
if {[llength $macro_capture_window] == 2} {
    lassign $macro_capture_window late_limit early_limit
    foreach pin_name $macro_pins {
        set macro [file dirname $pin_name]
        set macro_arrival [get_property [get_pins $pin_name] arrival_max_rise]
        set capture_arrivals {}
        foreach out [get_pins $macro/A_DOUT*] {
            set net [get_nets -quiet -of_objects $out]
            if {$net eq ""} {
                puts "check_clock: FAIL, $macro: [get_full_name $out] is unconnected"
                set failed 1
                continue
            }
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                # An antenna diode loads the bit but captures nothing
                if {[get_property $cell ref_name] eq "sg13g2_antennanp"} continue
                set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
                if {[get_property $load lib_pin_name] ne "D" || $clock_pin eq ""} {
                    puts "check_clock: FAIL, $macro: [get_full_name $out] drives [get_full_name $load], not a flop"
                    set failed 1
                    continue
                }
                lappend capture_arrivals [get_property $clock_pin arrival_max_rise]
            }
        }
        if {[llength $capture_arrivals] == 0} {
            puts "check_clock: FAIL, $macro has no read capture flops"
            set failed 1
            continue
        }
        set first [tcl::mathfunc::min {*}$capture_arrivals]
        set last [tcl::mathfunc::max {*}$capture_arrivals]
        set lead_first [expr {$first - $macro_arrival}]
        set lead_last [expr {$last - $macro_arrival}]
        set verdict PASS
        if {$lead_first < $late_limit || $lead_last > $early_limit} {
            set verdict FAIL
            set failed 1
        }
        puts [format "check_clock: %s clock %.3f ns, %d capture flops %.3f to %.3f ns, leads them by %.3f to %.3f ns (window %.3f to %.3f): %s" \
            $macro $macro_arrival [llength $capture_arrivals] $first $last $lead_first $lead_last $late_limit $early_limit $verdict]
    }
}
puts [format "check_clock: %s insertion %.3f ns (target %.3f), skew %.3f ns (target %.3f): %s" \
    $corner $latest $insertion_target $skew $skew_target [expr {$failed ? "FAIL" : "PASS"}]]
exit $failed
