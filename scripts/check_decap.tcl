# Decoupling capacitance check on the routed layout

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

if {[catch {
    source [file dirname [info script]]/../flow/scripts/settings.tcl
    if {![info exists ::env(ROUTED_DB)] || ![file readable $::env(ROUTED_DB)]} {
        error "ROUTED_DB is not set or not readable"
    }
    read_corners
    read_db $::env(ROUTED_DB)
    set ::clock_tree_built 1
    read_sdc $func_sdc
    source $platform_dir/setRC.tcl
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set regions [floorplan_regions $block]
    set tile [expr {round($decap_tile * $dbu)}]
    set columns [expr {([$core dx] + $tile - 1) / $tile}]
    set caps [dict create {*}$decap_cells]

    # Decap, fill and current by tile and region
    set total 0.0
    set count 0
    set decap_width [dict create]
    set fill_width [dict create]
    set region_cap [dict create main_band 0.0 channel 0.0 register_block 0.0]
    set region_current [dict create main_band 0.0 channel 0.0 register_block 0.0]
    proc tile_of {box} {
        upvar core core tile tile columns columns
        return [expr {((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile) * $columns
                      + (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile}]
    }
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {[dict exists $caps $name]} {
            set cap [dict get $caps $name]
            set total [expr {$total + $cap}]
            incr count
            dict incr decap_width [tile_of $box] [$box getDX]
            set region [region_of $regions [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            dict set region_cap $region [expr {[dict get $region_cap $region] + $cap}]
        } elseif {$name in $fill_masters} {
            dict incr fill_width [tile_of $box] [$box getDX]
        }
    }
    # Take a cell's current as its power at the slow corner, as the flow's decap insertion does
    set scene [sta::find_scene slow]
    set all_current 0.0
    foreach cell [get_cells *] {
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isCore] || [$master getType] eq "CORE_SPACER"} continue
        set power [lindex [sta::instance_power $cell $scene] 3]
        set box [$inst getBBox]
        set region [region_of $regions [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict set region_current $region [expr {[dict get $region_current $region] + $power}]
        set all_current [expr {$all_current + $power}]
    }
    if {$all_current <= 0.0} {
        error "the power analysis gives the cells no current"
    }

    # Check the total against the derived figure
    check decap_total [expr {$total >= 1000.0 * $decap_needed_pf}] \
        [format "%d decap cells, %.1f pF between VDD and VSS, needed %.1f pF" $count [expr {$total / 1000.0}] $decap_needed_pf]

    # Check each tile's decap against its free sites
    # A tenth over decap_free_share is allowed, since the repair after routing takes free sites.
    set worst 0.0
    set worst_tile ""
    set over 0
    dict for {key width} $decap_width {
        set free [expr {$width + ([dict exists $fill_width $key] ? [dict get $fill_width $key] : 0)}]
        set share [expr {double($width) / $free}]
        if {$share > $worst} {
            set worst $share
            set worst_tile $key
        }
        if {$share > $decap_free_share + 0.1} {
            incr over
        }
    }
    set fill_total [tcl::mathop::+ 0 {*}[dict values $fill_width]]
    check decap_tiles [expr {$over == 0 && [dict size $decap_width] > 0}] \
        [format "decap in %d tiles, at most %.0f%% of a tile's free sites (tile %s), limit %.0f%%; %d tiles over; %.3f mm2 of sites still free" \
            [dict size $decap_width] [expr {100.0 * $worst}] $worst_tile [expr {100.0 * ($decap_free_share + 0.1)}] $over \
            [expr {$fill_total / double($dbu) * [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) / 1e6}]]

    # Check each region's decap against half its share of the current
    set starved {}
    set ratios {}
    dict for {region current} $region_current {
        set current_share [expr {$current / $all_current}]
        set cap_share [expr {[dict get $region_cap $region] / max($total, 1e-9)}]
        lappend ratios [format "%s %.1f%% of the current, %.1f%% of the decap" $region [expr {100.0 * $current_share}] [expr {100.0 * $cap_share}]]
        if {$cap_share < 0.5 * $current_share} {
            lappend starved $region
        }
    }
    check decap_regions [expr {[llength $starved] == 0}] \
        "[join $ratios {; }]; under half their share: [expr {[llength $starved] ? $starved : "none"}]"
} error]} {
    puts "FAIL check_decap: $error"
    incr failed
}

puts "check_decap: $passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
