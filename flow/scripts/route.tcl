# Alrescha-HDR routing

source [file dirname [info script]]/settings.tcl

# Load the clock tree database and both corners
# The libraries go in ahead of the database, as in the clock tree stage.
read_corners
read_db $::env(IN_DB)
set ::env(ALR_TEST_FREE) 1
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Antenna diodes beside the macros' inputs and the gates that the macros drive, legalized with the rest held
source [file dirname [info script]]/macro_diodes.tcl
protect_macro_gates route -legalize

# Route globally on Metal2 to Metal5
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion_route.rpt -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "route: global %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}

# Repair on the global routes, then route afresh
# Setup reads pessimistic here and recovers once extracted, so only true misses are repaired. Slew,
# capacitance and hold keep margins for the change to detailed routes, which moved hold at the macros' data
# pins by up to 0.1 ns.
set route_hold_margin [expr {$hold_margin + 0.15}]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion_repair.rpt -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "route: first repair %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}

# Repair again on the fresh routes, and reroute only what changed
# The fresh route moves wires that the first repair never saw, up to 0.17 ns of hold at the macros' pins.
# Rerouting everything again would move them once more.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
protect_macro_gates route_repair
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_incremental.rpt

# Protect the gates against antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# Report timing after the repairs
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "route: repaired %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}

# Insert the decap where the current is, then fill the rest of the rows before detailed routing
# Placed ahead of the router, decap and fill stay clean under rule M1.b.
source [file dirname [info script]]/decap.tcl
insert_block_decap
check_placement
filler_placement $fill_masters
check_placement
global_connect

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Repair antennas that the detailed routes left
# A diode needs a free site, so the fill makes way and goes back after each round.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    puts "route: antenna round $round"
    remove_fill
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    filler_placement $fill_masters
    global_connect
    detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1
}
check_antennas -report_file $report_dir/antennas.rpt
check_placement -verbose
report_macro_diodes route

# Save the routed design
# The database and DEF go out before extraction, which drops the router's patches.
global_connect
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def

# Report timing on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $report_dir/route.spef
read_spef $report_dir/route.spef
foreach corner {slow fast} {
    puts [format "route: extracted %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3 > $report_dir/route_setup_slow.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 > $report_dir/route_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt
report_design_area
