# Alrescha-HDR repair after routing

source [file dirname [info script]]/settings.tcl

# Load the routed database and both corners
read_corners
read_db $::env(IN_DB)
set ::env(ALR_TEST_FREE) 1
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]
set fillers $fill_masters

# Read the cut resistances of the technology LEF
# The database holds the 2 ohm of the estimate's set_layer_rc, a tenth of the LEF's, and extraction takes
# the database's value.
set cut_resistance [dict create]
set cut 0
set file [open $platform_dir/lef/sg13g2_tech.lef]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        dict set cut_resistance $layer $ohms
    }
}
close $file

# Extract the routed wires at each corner's end of the RC spread
# The rules are nominal. As in sign-off, capacitance is scaled by 1.12 at the slow corner and 0.88 at the
# fast one through the SPEF's capacitance unit, and resistance stays nominal. Extraction drops the router's
# patches, which leaves wires that the router then reads as diagonal (DRT-1010), so a database that is to be
# routed again is extracted in a session of its own.
proc read_extracted {tag database} {
    global platform_dir report_dir cut_resistance
    set raw $report_dir/post_route_$tag.spef
    set script $report_dir/post_route_extract.tcl
    set file [open $script w]
    puts $file [list read_db $database]
    dict for {layer ohms} $cut_resistance {
        puts $file "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
    }
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file [list extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules]
    puts $file [list write_spef $raw]
    close $file
    exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $script >@ stdout 2>@ stderr
    set file [open $raw]
    set text [read $file]
    close $file
    if {![regexp -lineanchor {^\*C_UNIT 1 PF$} $text]} {
        error "post_route: $raw does not give its capacitance in PF"
    }
    foreach {corner factor} {slow 1.12 fast 0.88} {
        set spef $report_dir/post_route_${tag}_$corner.spef
        set file [open $spef w]
        puts -nonewline $file [regsub -lineanchor {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF"]
        close $file
        read_spef -corner $corner $spef
    }
    file delete $raw
}

proc report_slack {step} {
    foreach corner {slow fast} {
        puts [format "post_route: %s %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $step $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
    puts "post_route: $step electrical misses"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Read the extracted wires over placement estimates
# Without an estimate the resizer judges every net by wire load models (EST-0027) and misses the long
# routed nets. With one made first, the extracted nets keep their SPEF and only the nets that the repair
# changes are estimated again. The fill goes first, since removing it afterwards leaves the estimate
# inconsistent (EST-0104). The decap stays.
remove_fill
source $platform_dir/setRC.tcl
estimate_parasitics -placement
read_extracted routed $::env(IN_DB)
puts "post_route: cut resistances $cut_resistance"
report_slack routed

# Note every cell and connection before the repair
# A net is rerouted later only when its pins, or a cell on it, changed.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# Track the repair in the global router
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Buffer the pins that drive or end long routed wires
# The router led some nets far around the macros, longer than any estimate sees, so the resizer leaves
# them. A_DOUT may carry 0.064 pF, and its loads are the read multiplexers of the table and line store, up
# to 300 um away. A buffer goes right at each over-loaded or too slow driver, and at each macro input whose
# slew is over, to drive the long wire in its place.
proc violators {check} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    lsort -unique $pins
}
proc buffer_at {iterm net {load_pins {}}} {
    set box [$iterm getBBox]
    set name [string map {\\ {} . _ / _ [ _ ] _ $ _} [[$iterm getInst] getName]_[[$iterm getMTerm] getName]]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    if {$load_pins eq ""} {
        insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location $location \
            -buffer_name post_buf_$name -net_name post_$name
    } else {
        insert_buffer -load_pins $load_pins -buffer_cell sg13g2_buf_4 -location $location \
            -buffer_name post_buf_$name -net_name post_$name
    }
}
set drivers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set sta_net [get_nets -of_objects $pin]
        sta::redirect_string_begin
        report_net -scene slow -digits 4 [get_full_name $sta_net]
        set report [sta::redirect_string_end]
        if {![regexp {Total capacitance: *([0-9.e-]+)(-([0-9.e-]+))?} $report -> low - high]} {
            error "post_route: no capacitance reported on [get_full_name $sta_net]"
        }
        if {[expr {$high eq "" ? $low : $high}] > 0.8 * 0.064} {
            dict set drivers [get_full_name $pin] 1
        }
    }
}
set macro_inputs {}
foreach name [concat [violators -max_slew] [violators -max_capacitance]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal]} {
        dict set drivers $name 1
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        dict set macro_inputs $name 1
    }
}
foreach name [dict keys $drivers] {
    set pin [get_pins $name]
    buffer_at [sta::sta_to_db_pin $pin] [get_nets -of_objects $pin]
}
foreach name [dict keys $macro_inputs] {
    set pin [get_pins $name]
    buffer_at [sta::sta_to_db_pin $pin] [get_nets -of_objects $pin] $pin
}
puts "post_route: buffered [dict size $drivers] drivers and [dict size $macro_inputs] macro inputs"

# Give registers on a branch of a clock tree their own buffer
# The tree builder hung a few registers on branch nets that also drive three or more buf_16 inputs, and their
# clock pins then see the slow edge of that heavy net (169 ps against 150 at the typical corner).
set branch_registers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
            incr buffers
        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $iterm
        }
    }
    if {$buffers < 3} continue
    foreach iterm $registers {
        set pin [get_pins [[$iterm getInst] getName]/CLK]
        buffer_at $iterm [get_nets -of_objects $pin] $pin
        incr branch_registers
    }
}
puts "post_route: buffered $branch_registers registers on clock tree branches"

# Buffer the slow drivers of the paths near the limit, then size their cells
# Some gates that the kit has in one drive strength only (xor2, xnor2, nand3) drive long routed nets with
# edges near 1 ns on the direction unit's score paths. A buffer at each driver with an edge over 0.35 ns on the
# ten worst paths into any endpoint within 0.15 ns takes the long net over, as the ECO rounds do.
set slow_drivers [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 10 -slack_max 0.15] {
    foreach pin [[$path_end path] pins] {
        if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output"} continue
        if {[get_property $pin slew_max] > 0.35} {
            dict set slow_drivers [get_full_name $pin] 1
        }
    }
}
foreach name [dict keys $slow_drivers] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
    buffer_at $iterm [get_nets -of_objects [get_pins $name]]
}
puts "post_route: buffered [dict size $slow_drivers] slow drivers near the setup limit"
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 200 -skip_buffering -skip_gate_cloning

# Repair on the extracted wires
# Only the nets that change lose their extracted parasitics, so the margins cover the detailed routes
# that those few nets will take. Hold buffers must leave 0.2 ns of setup slack.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -hold -hold_margin 0.05 -setup_margin 0.2

# Repair the slew of weak hold buffers on long nets
repair_design -slew_margin 15 -cap_margin 15
report_slack repaired

# Diodes for macro pins and macro loads that the repairs moved onto new nets, legalized with the new cells below
source [file dirname [info script]]/macro_diodes.tcl
protect_macro_gates post_route

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Collect the nets to reroute
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set changed [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
puts "post_route: [dict size $changed] nets to reroute"

# Reroute the changed nets
# Their old wires go, and the router rebuilds only nets without wires, next to the untouched ones.
set file [open $report_dir/post_route_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_post_route.rpt
set rewired {}
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        lappend rewired [$net getName]
        odb::dbWire_destroy [$net getWire]
    }
}
puts "post_route: [llength $rewired] nets had wires again after global routing: [lrange $rewired 0 9]"
filler_placement $fillers
check_placement
global_connect
detailed_route -output_drc $report_dir/post_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Repair antennas on the rerouted nets
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    puts "post_route: antenna round $round"
    remove_fill
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $report_dir/post_route_drc.rpt -drc_report_iter_step 10 -verbose 1
}
check_antennas -report_file $report_dir/post_route_antennas.rpt
check_placement -verbose
report_macro_diodes post_route

# Save the repaired design
global_connect
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def

# Report timing on the extracted wires
read_extracted final $::env(OUT_DB)
report_slack final
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3 > $report_dir/post_route_setup_slow.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 > $report_dir/post_route_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/post_route_electrical.rpt
report_design_area
