# Floorplan and scan check

set passed 0
set failed 0
proc check {name ok detail} {
    global passed failed
    if {$ok} {
        puts "PASS $name: $detail"
        incr passed
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}

# Plan targets
set utilization_target 53.0
set utilization_tolerance 2.0
set aspect_target 1.6
set aspect_tolerance 0.01
set gap_min 45.0
set gap_max 60.0
set channel_min 180.0
set channel_max 220.0
set clock_entry_min 200.0
set register_block_min 300.0
set chain_target 8
set signal_layer_set {Metal1 Metal2 Metal3 Metal4 Metal5}

if {[catch {
    source [file dirname [info script]]/../flow/scripts/settings.tcl
    foreach variable {FLOORPLAN_DB PLACED_DB} {
        if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
            error "$variable is not set or not readable"
        }
    }

    # Read the spares that a metal fix uses, when given
    proc csv_fields {line} {
        set fields {}
        set field ""
        set quoted 0
        foreach char [split $line ""] {
            if {$quoted} {
                if {$char eq "\""} {
                    set quoted 0
                } else {
                    append field $char
                }
            } elseif {$char eq "\""} {
                if {$field ne ""} {
                    error "quote inside a field"
                }
                set quoted 1
            } elseif {$char eq ","} {
                lappend fields $field
                set field ""
            } else {
                append field $char
            }
        }
        if {$quoted} {
            error "unterminated quote"
        }
        lappend fields $field
        return $fields
    }
    set used_spares [dict create]
    if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
        set used_path $::env(USED_SPARES)
        if {![file isfile $used_path] || ![file readable $used_path]} {
            error "USED_SPARES $used_path is not readable"
        }
        set handle [open $used_path]
        set lines [split [string trimright [read $handle] "\r\n"] "\n"]
        close $handle
        set header [split [string trimright [lindex $lines 0] "\r"] ","]
        if {[lrange $header 0 4] ne {instance master cluster region use}} {
            error "USED_SPARES $used_path: header '[lindex $lines 0]', expected instance,master,cluster,region,use first"
        }
        set number 1
        foreach line [lrange $lines 1 end] {
            incr number
            set line [string trimright $line "\r"]
            if {[catch {csv_fields $line} fields] || [llength $fields] != [llength $header] || [lindex $fields 0] eq ""} {
                error "USED_SPARES $used_path: cannot parse line $number '$line'"
            }
            if {[dict exists $used_spares [lindex $fields 0]]} {
                error "USED_SPARES $used_path: [lindex $fields 0] listed twice"
            }
            dict set used_spares [lindex $fields 0] [lrange $fields 1 4]
        }
        if {[dict size $used_spares] == 0} {
            error "USED_SPARES $used_path lists no spare"
        }
        puts "check_floorplan: [dict size $used_spares] spares used by a metal fix, from $used_path"
    }

    # Measure utilization on the floorplan database
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
    set block [[$floorplan_db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {100.0 * $area / $core_area}]
    check utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
        [format "%.1f%% of the core at the floorplan, target %.0f +- %.0f" $utilization $utilization_target $utilization_tolerance]
    odb::dbDatabase_destroy $floorplan_db

    # Load the placed design with its timing
    read_db $::env(PLACED_DB)
    read_corners
    read_sdc $func_sdc
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    proc um {value} {
        return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    }

    # Check the outline
    set aspect [expr {double([$die dx]) / [$die dy]}]
    check outline [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] \
        [format "die %.2f x %.2f um, %.3f to 1 with the long side east-west" [um [$die dx]] [um [$die dy]] $aspect]

    # Find the macros and hold them to the plan
    set macros [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [$inst getName] $inst
        }
    }
    check macro_count [expr {[lsort [dict keys $macros]] eq [lsort [dict keys $macro_plan]]}] \
        "[dict size $macros] macros: [lsort [dict keys $macros]]"
    dict for {name inst} $macros {
        set status [$inst getPlacementStatus]
        check macro_fixed:$name [expr {$status in {FIRM LOCKED COVER}}] "placement status $status"
    }

    # Check that the pins face the channel or the logic
    dict for {name inst} $macros {
        if {![dict exists $macro_plan $name]} continue
        lassign [dict get $macro_plan $name] column row orientation
        set box [$inst getBBox]
        set pin_y 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin_box [$iterm getBBox]
            set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
            incr pins
        }
        set pin_y [expr {$pin_y / $pins}]
        set facing [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}]
        set wanted [expr {$row eq "north" ? "south" : "north"}]
        check macro_pins:$name [expr {$facing eq $wanted}] "[$inst getOrient], pins face $facing, plan $wanted"
    }

    # Measure the gaps and the channel
    set boxes [dict map {name inst} $macros {$inst getBBox}]
    proc box_of {name} {
        upvar boxes boxes
        return [dict get $boxes $name]
    }
    if {$flow_level eq "c"} {
        # Revision C: the line-store row at the north edge, the calibration macro on the south edge between the
        # clock entry and the register block
        set north_west [box_of u_line_store.u_ram0.u_macro]
        set north_east [box_of u_line_store.u_ram1.u_macro]
        set calibration [box_of u_calib.u_ram0.u_macro]
        set south_east $calibration
        set width [um [expr {[$north_west xMin] - [$core xMin]}]]
        check west_gap_north [expr {$width >= $gap_min && $width <= $gap_max}] [format "%.2f um" $width]
        set width [um [expr {[$north_east xMin] - [$north_west xMax]}]]
        check spine_north [expr {$width >= $gap_min && $width <= $gap_max}] [format "%.2f um" $width]
        check north_row [expr {[$north_west yMax] == [$core yMax] && [$north_east yMax] == [$core yMax]}] \
            [format "top at %.2f um, core top %.2f um" [um [$north_west yMax]] [um [$core yMax]]]
        set clock_entry [um [expr {[$calibration xMin] - [$core xMin]}]]
        set register_width [um [expr {[$core xMax] - [$calibration xMax]}]]
        check calibration_row [expr {[$calibration yMin] == [$core yMin] && $clock_entry >= $clock_entry_min
                                     && $register_width >= $register_block_min}] \
            [format "bottom at %.2f um, %.2f um of clock entry west of it, %.2f um of register block east of it" \
                [um [$calibration yMin]] $clock_entry $register_width]

        # Check that no macro overlaps the gaps beside the line-store row, the channel or the clock entry
        set gap_dbu [expr {round($gap_min * [$block getDbUnitsPerMicron])}]
        set channel_dbu [expr {round($channel_min * [$block getDbUnitsPerMicron])}]
        set entry_dbu [expr {round($clock_entry_min * [$block getDbUnitsPerMicron])}]
        set free_regions [list \
            west_gap [list [$core xMin] [$north_west yMin] [expr {[$core xMin] + $gap_dbu}] [$core yMax]] \
            spine [list [$north_west xMax] [$north_west yMin] [expr {[$north_west xMax] + $gap_dbu}] [$core yMax]] \
            channel [list [$core xMin] [expr {[$north_west yMin] - $channel_dbu}] [$core xMax] [$north_west yMin]] \
            clock_entry [list [$core xMin] [$core yMin] [expr {[$core xMin] + $entry_dbu}] [expr {[$north_west yMin] - $channel_dbu}]]]
    } else {
        set north_west [box_of u_line_store.u_ram0.u_macro]
        set north_east [box_of u_line_store.u_ram1.u_macro]
        set inner_west [box_of u_line_store.u_ram2.u_macro]
        set inner_east [box_of u_line_store.u_ram3.u_macro]
        set south_west [box_of u_calib.u_ram0.u_macro]
        set south_east [box_of u_calib.u_ram1.u_macro]
        foreach {label first second} [list \
                west_gap_north $core $north_west west_gap_inner $core $inner_west west_gap_south $core $south_west] {
            set width [um [expr {[$second xMin] - [$first xMin]}]]
            check $label [expr {$width >= $gap_min && $width <= $gap_max}] [format "%.2f um" $width]
        }
        foreach {label first second} [list \
                spine_north $north_west $north_east spine_inner $inner_west $inner_east spine_south $south_west $south_east] {
            set width [um [expr {[$second xMin] - [$first xMax]}]]
            check $label [expr {$width >= $gap_min && $width <= $gap_max}] [format "%.2f um" $width]
        }
        foreach {label upper lower} [list channel_west $north_west $inner_west channel_east $north_east $inner_east] {
            set height [um [expr {[$upper yMin] - [$lower yMax]}]]
            check $label [expr {$height >= $channel_min && $height <= $channel_max}] [format "%.2f um" $height]
        }

        # Check the rows: line store at the north edge, calibration at the south edge below the spine
        check north_row [expr {[$north_west yMax] == [$core yMax] && [$north_east yMax] == [$core yMax]}] \
            [format "top at %.2f um, core top %.2f um" [um [$north_west yMax]] [um [$core yMax]]]
        check calibration_row [expr {[$south_west yMin] == [$core yMin] && [$south_east yMin] == [$core yMin]
                                     && [$south_west xMax] == [$north_west xMax] && [$south_east xMin] == [$north_east xMin]}] \
            [format "bottom at %.2f um, gap %.2f to %.2f um under the spine" [um [$south_west yMin]] [um [$south_west xMax]] [um [$south_east xMin]]]

        # Check that no macro overlaps the gaps or the channel
        set gap_dbu [expr {round($gap_min * [$block getDbUnitsPerMicron])}]
        set channel_dbu [expr {round($channel_min * [$block getDbUnitsPerMicron])}]
        set free_regions [list \
            west_gap [list [$core xMin] [$core yMin] [expr {[$core xMin] + $gap_dbu}] [$core yMax]] \
            spine [list [$north_west xMax] [$core yMin] [expr {[$north_west xMax] + $gap_dbu}] [$core yMax]] \
            channel [list [$core xMin] [expr {[$north_west yMin] - $channel_dbu}] [$core xMax] [$north_west yMin]]]
    }
    foreach {label region} $free_regions {
        lassign $region x0 y0 x1 y1
        set inside {}
        dict for {name box} $boxes {
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend inside $name
            }
        }
        check free_$label [expr {[llength $inside] == 0}] \
            [format "%.2f x %.2f um, macros inside: %s" [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [expr {[llength $inside] ? $inside : "none"}]]
    }

    # Check that no port lies in the die margin beside a macro, where the macro blocks Metal1 to Metal4
    set covered {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pin [$bterm getBBox]
        dict for {name box} $boxes {
            set beside_x [expr {[$pin xMax] > [$box xMin] && [$pin xMin] < [$box xMax]}]
            set beside_y [expr {[$pin yMax] > [$box yMin] && [$pin yMin] < [$box yMax]}]
            if {($beside_x && ([$box yMin] == [$core yMin] && [$pin yMax] <= [$core yMin]
                               || [$box yMax] == [$core yMax] && [$pin yMin] >= [$core yMax]))
                    || ($beside_y && ([$box xMin] == [$core xMin] && [$pin xMax] <= [$core xMin]
                                      || [$box xMax] == [$core xMax] && [$pin xMin] >= [$core xMax]))} {
                lappend covered "[$bterm getName] at $name"
            }
        }
    }
    check pin_keepout [expr {[llength $covered] == 0}] \
        "ports beside a macro at the die edge: [expr {[llength $covered] ? [lrange $covered 0 9] : "none"}]"

    # Check the pin sides
    proc pin_side {bterm} {
        set die [[ord::get_db_block] getDieArea]
        set box [$bterm getBBox]
        if {[$box xMin] <= [$die xMin]} { return west }
        if {[$box xMax] >= [$die xMax]} { return east }
        if {[$box yMin] <= [$die yMin]} { return south }
        if {[$box yMax] >= [$die yMax]} { return north }
        return inside
    }
    set wrong {}
    set unplaced {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        switch -glob $name {
            clk_pix - rst_pix_n - pix_in_* { set wanted west }
            hdr_out_* { set wanted east }
            default { set wanted south }
        }
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend unplaced $name
        } elseif {[pin_side $bterm] ne $wanted} {
            lappend wrong "$name on [pin_side $bterm]"
        }
    }
    check pin_sides [expr {[llength $wrong] == 0 && [llength $unplaced] == 0}] \
        "[llength [$block getBTerms]] ports, wrong side: [expr {[llength $wrong] ? $wrong : "none"}], unplaced: [expr {[llength $unplaced] ? $unplaced : "none"}]"

    # Check the clock and reset pins
    set west_pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [pin_side $bterm] ne "west"} continue
        lappend west_pins [list [[$bterm getBBox] yMin] [$bterm getName]]
    }
    set lowest [lmap entry [lrange [lsort -integer -index 0 $west_pins] 0 1] {lindex $entry 1}]
    check pixel_clock_pin [expr {$lowest eq {clk_pix rst_pix_n}}] "lowest west pins: $lowest"
    set register_x0 [$south_east xMax]
    set outside {}
    foreach name {clk_reg rst_reg_n} {
        set box [[$block findBTerm $name] getBBox]
        if {[$box xMin] < $register_x0} {
            lappend outside $name
        }
    }
    check register_clock_pin [expr {[llength $outside] == 0}] \
        [format "clk_reg and rst_reg_n east of %.2f um: %s" [um $register_x0] [expr {[llength $outside] ? "no, $outside" : "yes"}]]

    # Trace the scan chains from scan_in to scan_out
    proc clock_of {inst} {
        return [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
    }
    # Follow a net back through buffers to the scan_en port
    proc on_scan_enable {net} {
        for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_en"} {
                    return 1
                }
            }
            set source NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
                    set source [[$iterm getInst] findITerm A]
                }
            }
            if {$source eq "NULL"} {
                return 0
            }
            set net [$source getNet]
        }
        return 0
    }
    # Step from a net to the next scan input or scan_out port, through buffers that repair added. A flop without
    # scan is a step only at D, behind a sg13g2_mux2 that takes the chain at A1 and whose S is on scan_en, as a
    # metal fix splices a spare flop in.
    proc chain_step {net} {
        set nets [list [list $net ""]]
        while {[llength $nets]} {
            lassign [lindex $nets 0] net mux
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set master [[[$iterm getInst] getMaster] getName]
                if {$mux eq "" && $pin eq "SCD"} {
                    return [list [$iterm getInst] "" ""]
                }
                if {$mux ne "" && $pin eq "D" && [string match sg13g2_dfrbpq_* $master]} {
                    return [list [$iterm getInst] "" $mux]
                }
            }
            if {$mux eq ""} {
                foreach bterm [$net getBTerms] {
                    if {[string match scan_out* [$bterm getName]]} {
                        return [list "" [$bterm getName] ""]
                    }
                }
            }
            foreach iterm [$net getITerms] {
                set driver [$iterm getInst]
                if {![$iterm isInputSignal]} continue
                set master [[$driver getMaster] getName]
                if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                    set next_mux $mux
                } elseif {$mux eq "" && [string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] eq "A1"
                          && [on_scan_enable [[$driver findITerm S] getNet]]} {
                    set next_mux [$driver getName]
                } else {
                    continue
                }
                foreach output [$driver getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] $next_mux]
                    }
                }
            }
        }
        return {"" "" ""}
    }
    set chains 0
    set on_chain [dict create]
    set lengths [dict create]
    set spliced_count [dict create]
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
        set net [$bterm getNet]
        set flops {}
        set spliced {}
        set end ""
        while {$net ne "NULL"} {
            lassign [chain_step $net] next end mux
            if {$next eq ""} break
            lappend flops $next
            if {$mux ne ""} {
                lappend spliced "[$next getName] through $mux"
            }
            set net [[$next findITerm Q] getNet]
        }
        set domains [lsort -unique [concat {*}[lmap inst $flops {clock_of $inst}]]]
        set last [lindex $flops end]
        set last_d [expr {$last eq "" ? "NULL" : [[$last findITerm D] getNet]}]
        set sync_end 0
        if {$last_d ne "NULL"} {
            foreach iterm [$last_d getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && [$driver findITerm SCD] ne "NULL" && [clock_of $driver] ne $domains} {
                    set sync_end 1
                }
            }
        }
        check chain:$bit [expr {$end eq "scan_out\[$bit\]" && [llength $domains] == 1 && !$sync_end}] \
            "[llength $flops] flops, clock $domains, ends at [expr {$end eq "" ? "nothing" : $end}][expr {$sync_end ? ", last flop is a first synchronizer stage" : ""}][expr {[llength $spliced] ? ", spliced [join $spliced {, }]" : ""}]"
        # Balance the chains as stitched: a flop spliced in by a metal fix lengthens its chain after placement
        if {[llength $flops] > 0} {
            incr chains
            dict lappend lengths $domains [expr {[llength $flops] - [llength $spliced]}]
            dict incr spliced_count $domains [llength $spliced]
            foreach inst $flops {
                dict set on_chain [$inst getName] 1
            }
        }
    }
    check chain_count [expr {$chains == $chain_target}] "$chains chains, target $chain_target"
    dict for {domain counts} $lengths {
        set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
        set spliced_note [expr {[dict get $spliced_count $domain] ? ", as stitched ([dict get $spliced_count $domain] spliced flops not counted)" : ""}]
        check chain_balance:$domain [expr {$spread <= 1}] "lengths $counts$spliced_note"
    }
    set missing 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && ![dict exists $on_chain [$inst getName]]} {
            incr missing
        }
    }
    check chains_cover_flops [expr {$missing == 0}] "$missing scan flops on no chain"
    set plain {}
    set spare_flops 0
    set chained_plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_df* [$master getName]]} {
            if {[dict exists $on_chain [$inst getName]]} {
                lappend chained_plain [$inst getName]
            } elseif {[regexp {^spare_c\d+_} [$inst getName]]} {
                incr spare_flops
            } else {
                lappend plain [$inst getName]
            }
        }
    }
    check flops_outside_chains [expr {[llength $plain] == 0}] \
        "$spare_flops spare flops outside the chains (a spare holds no function until a metal fix uses it), [llength $plain] other flops without scan[expr {[llength $plain] ? ", first [lindex $plain 0]" : ""}][expr {[llength $chained_plain] ? ", [llength $chained_plain] flops without scan in the chains: $chained_plain" : ""}]"

    # Hold the spare cells to the plan: count and mix, clusters by region, ties, dont_touch and clocks
    set regions [floorplan_regions $block]
    set mix_count [tcl::mathop::+ {*}[dict values $spare_mix]]
    set clusters [dict create]
    set counts [dict create main_band 0 channel 0 register_block 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(spare_c\d+)_} [$inst getName]] && ![string match sg13g2_tie* [$master getName]]} {
            regexp {^(spare_c\d+)_} [$inst getName] -> cluster
            dict lappend clusters $cluster $inst
            continue
        }
        if {[$master isBlock] || ![$master isCore] || [string match spare_c* [$inst getName]]} continue
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        set box [$inst getBBox]
        dict incr counts [region_of $regions [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set total_spares [tcl::mathop::+ 0 {*}[lmap members [dict values $clusters] {llength $members}]]
    set total_cells [tcl::mathop::+ {*}[dict values $counts]]
    # Tie cells of the plan: one sg13g2_tielo for every spare_tie_loads tied inputs, one sg13g2_tiehi for the resets
    set tied 0
    dict for {name count} $spare_mix {
        set master [[ord::get_db] findMaster $name]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {CLK RESET_B}} {
                incr tied $count
            }
        }
    }
    set ties_planned [expr {$spare_clusters * (($tied + $spare_tie_loads - 1) / $spare_tie_loads + 1)}]
    set ties 0
    foreach inst [$block getInsts] {
        if {[regexp {^spare_c\d+_tie} [$inst getName]]} {
            incr ties
        }
    }
    check spare_count [expr {[dict size $clusters] == $spare_clusters && $total_spares == $spare_clusters * $mix_count
                             && $ties == $ties_planned}] \
        [format "%d spare cells in %d clusters, plan %d x %d; %.2f%% of %d standard cells; %d tie cells, plan %d" \
            $total_spares [dict size $clusters] $spare_clusters $mix_count \
            [expr {100.0 * $total_spares / max(1, $total_cells)}] $total_cells $ties $ties_planned]
    set bad_mix {}
    set bad_place {}
    set by_region [dict create main_band 0 channel 0 register_block 0]
    dict for {cluster members} $clusters {
        set mix [dict create]
        set sx 0
        set sy 0
        set cluster_regions {}
        foreach inst $members {
            dict incr mix [[$inst getMaster] getName]
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr sx $x
            incr sy $y
            lappend cluster_regions [region_of $regions $x $y]
        }
        if {[lsort [dict keys $mix]] ne [lsort [dict keys $spare_mix]] ||
            [lsearch -not -exact [lmap name [dict keys $spare_mix] {expr {[dict exists $mix $name] && [dict get $mix $name] == [dict get $spare_mix $name]}}] 1] >= 0} {
            lappend bad_mix "$cluster $mix"
        }
        set cx [expr {$sx / [llength $members]}]
        set cy [expr {$sy / [llength $members]}]
        set far 0
        foreach inst $members {
            set box [$inst getBBox]
            if {hypot(([$box xMin] + [$box xMax]) / 2 - $cx, ([$box yMin] + [$box yMax]) / 2 - $cy) > 40.0 * [$block getDbUnitsPerMicron]} {
                incr far
            }
        }
        set cluster_regions [lsort -unique $cluster_regions]
        if {[llength $cluster_regions] != 1 || $far} {
            lappend bad_place "$cluster in $cluster_regions, $far cells over 40 um from its centre"
        } else {
            dict incr by_region [lindex $cluster_regions 0]
        }
    }
    check spare_mix [expr {[llength $bad_mix] == 0}] \
        "mix of each cluster [join [lmap {name count} $spare_mix {string cat $count " " $name}] ", "]; off: [expr {[llength $bad_mix] ? [lrange $bad_mix 0 2] : "none"}]"
    check spare_cluster_place [expr {[llength $bad_place] == 0}] \
        "each cluster within 40 um in one region; off: [expr {[llength $bad_place] ? [lrange $bad_place 0 2] : "none"}]"
    set off_share {}
    dict for {region n} $counts {
        set planned [expr {double($spare_clusters) * $n / max(1, $total_cells)}]
        if {abs([dict get $by_region $region] - $planned) > 1.0 || [dict get $by_region $region] < 1} {
            lappend off_share $region
        }
    }
    check spare_regions [expr {[llength $off_share] == 0}] \
        [format "clusters %s against standard cells %s (within one cluster of the share); off: %s" $by_region $counts \
            [expr {[llength $off_share] ? $off_share : "none"}]]
    set bad_ties {}
    set bad_used {}
    dict for {cluster members} $clusters {
        foreach inst $members {
            set master [$inst getMaster]
            set sequential [$master isSequential]
            if {!$sequential && ![$inst isDoNotTouch]} {
                lappend bad_ties "[$inst getName] not dont_touch"
            }

            # Check a used spare: its output drives a load and an input other than the clock has left the ties
            if {[dict exists $used_spares [$inst getName]]} {
                lassign [dict get $used_spares [$inst getName]] listed_master listed_cluster
                if {$listed_master ne [$master getName] || $listed_cluster ne $cluster} {
                    lappend bad_used "[$inst getName] listed as $listed_master of $listed_cluster"
                }
                set loaded 0
                set untied 0
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    set net [$iterm getNet]
                    if {[$iterm isOutputSignal]} {
                        if {$net ne "NULL" && ([llength [$net getBTerms]] || [lsearch -exact [lmap other [$net getITerms] {$other isInputSignal}] 1] >= 0)} {
                            set loaded 1
                        }
                        continue
                    }
                    if {![$iterm isInputSignal]} continue
                    if {$net eq "NULL"} {
                        lappend bad_used "[$inst getName]/$pin open"
                        continue
                    }
                    if {$sequential && $pin eq "CLK"} {
                        set box [$inst getBBox]
                        set wanted [expr {[region_of $regions [$box xMin] [$box yMin]] eq "register_block" ? "clk_reg" : "clk_pix"}]
                        if {[clock_of $inst] ne $wanted} {
                            lappend bad_used "[$inst getName]/CLK on [clock_of $inst], plan $wanted"
                        }
                        continue
                    }
                    set tied 0
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]
                            && [regexp {^spare_c\d+_tie} [[$other getInst] getName]]} {
                            set tied 1
                        }
                    }
                    if {!$tied} {
                        incr untied
                    }
                }
                if {!$loaded} {
                    lappend bad_used "[$inst getName] output drives no load"
                }
                if {!$untied} {
                    lappend bad_used "[$inst getName] inputs all on the ties"
                }
                continue
            }

            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isOutputSignal]} {
                    if {$net ne "NULL"} {
                        lappend bad_ties "[$inst getName]/$pin drives [$net getName]"
                    }
                    continue
                }
                if {![$iterm isInputSignal]} continue
                if {$sequential && $pin eq "CLK"} {
                    set box [$inst getBBox]
                    set wanted [expr {[region_of $regions [$box xMin] [$box yMin]] eq "register_block" ? "clk_reg" : "clk_pix"}]
                    if {[clock_of $inst] ne $wanted} {
                        lappend bad_ties "[$inst getName]/CLK on [clock_of $inst], plan $wanted"
                    }
                    continue
                }
                set tie [expr {$sequential && $pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
                set driver ""
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            set driver [$other getInst]
                        }
                    }
                }
                if {$driver eq "" || [[$driver getMaster] getName] ne $tie || ![string match ${cluster}_* [$driver getName]] ||
                    ![$driver isDoNotTouch]} {
                    lappend bad_ties "[$inst getName]/$pin not on a $tie of $cluster"
                }
            }
        }
    }
    check spare_ties [expr {[llength $bad_ties] == 0}] \
        "inputs tied in the cluster, outputs open, gates and ties dont_touch, flops on their region's clock; off: [expr {[llength $bad_ties] ? "[llength $bad_ties], first [lrange $bad_ties 0 2]" : "none"}]"
    if {[dict size $used_spares]} {
        set spare_names [concat {*}[lmap members [dict values $clusters] {lmap inst $members {$inst getName}}]]
        foreach name [dict keys $used_spares] {
            if {$name ni $spare_names} {
                lappend bad_used "$name is no spare cell of the plan"
            }
        }
        check spare_used [expr {[llength $bad_used] == 0}] \
            "[dict size $used_spares] listed spares drive a load from an input off the ties, the others are checked as unused above; off: [expr {[llength $bad_used] ? "[llength $bad_used], first [lrange $bad_used 0 2]" : "none"}]"
    }

    # Check the routing layers in the flow settings and on the grid
    lassign $signal_layers low high
    set low_index [lsearch $signal_layer_set $low]
    set high_index [lsearch $signal_layer_set $high]
    check signal_layers [expr {$low_index >= 0 && $high_index >= $low_index}] \
        "flow settings route signals on $low to $high, allowed Metal1 to Metal5"
    set top_metal2 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    incr top_metal2
                }
            }
        }
    }
    check no_top_metal2 [expr {$top_metal2 == 0 && [lsearch $supply_layers TopMetal2] < 0}] \
        "$top_metal2 supply shapes on TopMetal2, supply layers $supply_layers"
} error]} {
    puts "FAIL check_floorplan: $error"
    incr failed
}

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
