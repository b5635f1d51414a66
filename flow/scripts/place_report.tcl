# Alrescha-HDR placement report

source [file dirname [info script]]/settings.tcl

# Load the placed design
read_db $::env(IN_DB)
read_corners
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
estimate_parasitics -placement

# Report the worst paths at the slow corner and hold at the fast corner
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $report_dir/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
proc worst_slack {corner side} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $side -sort_by_slack] 0]
    return [format %.3f [get_property $path slack]]
}
foreach corner {slow fast} {
    puts "place_report: $corner corner, setup WNS [worst_slack $corner max] ns, hold WNS [worst_slack $corner min] ns"
}
report_tns -digits 3
report_design_area

# Report each macro's read paths at the slow corner
foreach macro [get_cells -hierarchical *u_macro] {
    set name [get_full_name $macro]
    set paths [find_timing_paths -corner slow -path_delay max -through [get_pins $name/A_DOUT*] -sort_by_slack]
    if {[llength $paths] > 0} {
        puts [format "place_report: %s read worst setup slack %.3f ns" $name [get_property [lindex $paths 0] slack]]
    }
    report_checks -corner slow -path_delay max -through [get_pins $name/A_DOUT*] -format full_clock_expanded \
        -digits 3 > $report_dir/read_[string map {. _} $name].rpt
}

# Report the mismatch loop at 110 MHz and at the 115 MHz period
set loop_regs {}
foreach register [all_registers -cells] {
    if {[string match u_mismatch.* [get_full_name $register]]} {
        lappend loop_regs $register
    }
}
puts "place_report: [llength $loop_regs] registers under u_mismatch"
report_checks -corner slow -path_delay max -to $loop_regs -digits 3 > $report_dir/mismatch_110.rpt
puts "place_report: mismatch loop worst setup slack at [get_property [get_clocks clk_pix] period] ns [format %.3f [get_property [lindex [find_timing_paths -corner slow -path_delay max -to $loop_regs -sort_by_slack] 0] slack]] ns"
read_sdc $flow_root/flow/constraints/alrescha_eco115_func.sdc
report_checks -corner slow -path_delay max -to $loop_regs -digits 3 > $report_dir/mismatch_115.rpt
puts "place_report: mismatch loop worst setup slack at 8.6957 ns [format %.3f [get_property [lindex [find_timing_paths -corner slow -path_delay max -to $loop_regs -sort_by_slack] 0] slack]] ns"

# Estimate congestion by global routing
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose

# Write a DEF for the layout picture
write_def $report_dir/place.def
