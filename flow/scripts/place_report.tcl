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
foreach corner {slow fast} {
    puts "place_report: $corner setup WNS [format %.3f [sta::worst_slack_corner [sta::find_corner $corner] max]] ns, TNS [format %.3f [sta::total_negative_slack_corner_cmd [sta::find_corner $corner] max]] ns"
    puts "place_report: $corner hold WNS [format %.3f [sta::worst_slack_corner [sta::find_corner $corner] min]] ns"
}
report_design_area

# Report the mismatch loop at 110 MHz and at the 115 MHz period
set loop_regs [get_cells -filter "is_sequential" u_mismatch.*]
puts "place_report: [llength $loop_regs] registers under u_mismatch"
report_checks -corner slow -path_delay max -to $loop_regs -digits 3 > $report_dir/mismatch_110.rpt
puts "place_report: mismatch loop worst setup slack at 9.0909 ns [format %.3f [get_property [lindex [find_timing_paths -corner slow -path_delay max -to $loop_regs] 0] slack]] ns"
set ::env(PIX_PERIOD_NS) 8.6957
read_sdc $func_sdc
report_checks -corner slow -path_delay max -to $loop_regs -digits 3 > $report_dir/mismatch_115.rpt
puts "place_report: mismatch loop worst setup slack at 8.6957 ns [format %.3f [get_property [lindex [find_timing_paths -corner slow -path_delay max -to $loop_regs] 0] slack]] ns"

# Estimate congestion by global routing
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose

# Save a picture of the placement
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/Metal1" visible false
save_image -width 1600 $report_dir/placed.png
