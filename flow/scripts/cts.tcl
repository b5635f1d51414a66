# Alrescha-HDR clock tree

source [file dirname [info script]]/settings.tcl

# Load the placed design and both corners
# The libraries go in ahead of the database. Read after it, they leave the tree builder without masters
# for its dummy loads (CTS-0118).
read_corners
read_db $::env(IN_DB)
set ::env(ALR_TEST_FREE) 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# Buffer each clock port at its pin
# Unbuffered, the port's driver pulls the wire to the tree's root across the die, 0.6 ns and a 0.7 ns slew
# at the slow corner.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach port {clk_pix clk_reg} {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net $port -location [list $x $y] \
        -buffer_name ${port}_root -net_name ${port}_root
}
# Mark the port buffers as netlist cells, because the tree builder skips a net that a timing buffer drives.
foreach port {clk_pix clk_reg} {
    foreach iterm [[$block findNet $port] getITerms] {
        [$iterm getInst] setSourceType NETLIST
    }
}

# Move each clock gate to the centre of the registers that it drives
# The placer puts a gate beside its enable logic, and the gated tree then starts from there. A gate at the
# east end of the main band sent the pixel clock east and back west into the channel, about 1 mm.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr sinks
        }
    }
    set x [expr {round($sum_x / $sinks)}]
    set y [expr {round($sum_y / $sinks)}]
    puts [format "cts: clock gate %s moved to %.1f %.1f, the centre of %d sinks" [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $sinks]
    $inst setLocation $x $y
}
detailed_placement

# Build the trees of clk_pix, its gated branches and clk_reg
# Liberty caps every net at a fanout of 8, clock nets too, so a leaf cluster takes 8 sinks at most.
# Tree buffers stand up to 400 um apart. At 100 um the pixel clock's insertion was 3.2 ns, at 400 um 2.7 ns.
# Name every buffer size. Left to choose, the builder takes buf_16: it sizes each leaf buffer for a wire across
# the die, though it drives 8 flops within 60 um. The root size also sets the last branch level and the delay
# buffers. Dummy loads cost 0.5 mW and moved skew by under 5 ps.
repair_clock_inverters
clock_tree_synthesis \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_8 \
    -tree_buf sg13g2_buf_16 \
    -sink_clustering_buffer sg13g2_buf_4 \
    -dont_use_dummy_load \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 400 \
    -repair_clock_nets
report_cts

# Legalize the tree buffers
detailed_placement
check_placement

# Read the constraints again against the built tree
# The port budgets count from the mean register arrival, which the SDC measures only once this flag is set.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Split over-fanout tree nets, size up slow branches and trim the padding above the latest sinks
source [file dirname [info script]]/clock_balance.tcl
split_clock_fanout 8
detailed_placement
estimate_parasitics -placement
upsize_slow_branches 0.12
detailed_placement
estimate_parasitics -placement
trim_latest_padding 40
detailed_placement
estimate_parasitics -placement
if {[llength $macro_capture_target] == 2} {
    balance_capture_gates 0.05
    detailed_placement
    estimate_parasitics -placement
    balance_macro_clocks {*}$macro_capture_target
    detailed_placement
    estimate_parasitics -placement
}

# Report timing before repair
foreach corner {slow fast} {
    puts [format "cts: before repair %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}

# Repair setup and hold at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing after repair
estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "cts: after repair %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(OUT_DB)
