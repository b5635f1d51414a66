# Alrescha-HDR spare cells

proc spare_short_name {master} {
    return [string map {sg13g2_ {}} $master]
}

# Distance from a point to the edge of its region: the region's box for the channel and the register block; for the
# main band, the nearest of those boxes and of the macros
proc spare_clearance {regions macros x y} {
    set region [region_of $regions $x $y]
    if {$region ne "main_band"} {
        lassign [dict get $regions $region] x0 y0 x1 y1
        return [expr {min($x - $x0, $x1 - $x, $y - $y0, $y1 - $y)}]
    }
    set boxes [dict values $regions]
    foreach box $macros {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set clearance inf
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set dx [expr {max($x0 - $x, 0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0, $y - $y1)}]
        set clearance [expr {min($clearance, hypot($dx, $dy))}]
    }
    return $clearance
}

proc create_spares {} {
    global spare_clusters spare_mix spare_tie_loads
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set regions [floorplan_regions $block]
    set core [$block getCoreArea]

    # Count the placed standard cells per region and per tile
    set tile [expr {round(100.0 * $dbu)}]
    set counts [dict create main_band 0 channel 0 register_block 0]
    set tiles [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isCore] || [string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set region [region_of $regions $x $y]
        dict incr counts $region
        set key [list $region [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
        dict lappend tiles $key [list $x $y]
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    if {$total == 0} {
        error "spares: no placed standard cells"
    }

    # Share the clusters out by largest remainder, at least one a region
    set shares [dict create]
    set given 0
    set remainders {}
    dict for {region n} $counts {
        set exact [expr {double($spare_clusters) * $n / $total}]
        set whole [expr {max(1, int($exact))}]
        dict set shares $region $whole
        incr given $whole
        lappend remainders [list [expr {$exact - int($exact)}] $region]
    }
    foreach entry [lsort -real -decreasing -index 0 $remainders] {
        if {$given >= $spare_clusters} break
        dict incr shares [lindex $entry 1]
        incr given
    }
    if {$given != $spare_clusters} {
        error "spares: shared out $given clusters, the plan has $spare_clusters"
    }
    puts "spares: standard cells by region $counts, clusters $shares"

    # Pick the densest tiles of each region, spaced apart, each at a cell far enough inside its region that the
    # legalizer keeps the whole cluster there
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set margin [expr {30.0 * $dbu}]
    set sites {}
    dict for {region wanted} $shares {
        set candidates {}
        dict for {key value} $tiles {
            lassign $key tile_region
            if {$tile_region ne $region} continue
            # The cell nearest the tile's centroid, so that the cluster starts on placed logic and not on a macro
            set n [llength $value]
            set sx 0
            set sy 0
            foreach point $value {
                incr sx [lindex $point 0]
                incr sy [lindex $point 1]
            }
            set cx [expr {$sx / $n}]
            set cy [expr {$sy / $n}]
            set best ""
            foreach point $value {
                if {[spare_clearance $regions $macros {*}$point] < $margin} continue
                if {$best eq "" || hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy) < hypot([lindex $best 0] - $cx, [lindex $best 1] - $cy)} {
                    set best $point
                }
            }
            if {$best ne ""} {
                lappend candidates [list $n {*}$best]
            }
        }
        set candidates [lsort -integer -decreasing -index 0 $candidates]
        set spacing [expr {250.0 * $dbu}]
        set picked {}
        while {[llength $picked] < $wanted} {
            set picked {}
            foreach candidate $candidates {
                lassign $candidate n x y
                set near 0
                foreach other $picked {
                    if {hypot($x - [lindex $other 0], $y - [lindex $other 1]) < $spacing} {
                        set near 1
                        break
                    }
                }
                if {!$near} {
                    lappend picked [list $x $y]
                }
                if {[llength $picked] == $wanted} break
            }
            if {[llength $picked] < $wanted} {
                if {$spacing < 20.0 * $dbu} {
                    error "spares: only [llength $picked] sites for $wanted clusters in $region"
                }
                set spacing [expr {$spacing * 0.8}]
            }
        }
        foreach site $picked {
            lappend sites [list $region {*}$site]
        }
    }

    # Create the clusters, numbered from the south-west
    set sites [lsort -integer -index 2 [lsort -integer -index 1 $sites]]
    set pix_net [[$block findBTerm clk_pix] getNet]
    set reg_net [[$block findBTerm clk_reg] getNet]
    set created 0
    set cluster 0
    foreach site $sites {
        lassign $site region x y
        set tag [format "spare_c%02d" $cluster]
        set loads {}
        set flops {}
        set held {}
        set held_nets {}
        dict for {master_name count} $spare_mix {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            for {set i 0} {$i < $count} {incr i} {
                set inst [odb::dbInst_create $block $master ${tag}_[spare_short_name $master_name]_$i]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr created
                if {[$master isSequential]} {
                    lappend flops $inst
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [[$iterm getMTerm] getName] ne "RESET_B"} {
                            lappend loads $iterm
                        }
                    }
                } else {
                    lappend held $inst
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            lappend loads $iterm
                        }
                    }
                }
            }
        }

        # Tie the inputs low, at most spare_tie_loads to a tie cell, and the flops' resets high
        set tie_lo [$db findMaster sg13g2_tielo]
        set tie_hi [$db findMaster sg13g2_tiehi]
        for {set first 0; set k 0} {$first < [llength $loads]} {incr first $spare_tie_loads; incr k} {
            set tie [odb::dbInst_create $block $tie_lo ${tag}_tielo_$k]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            lappend held $tie
            set net [odb::dbNet_create $block ${tag}_lo_$k]
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $loads $first [expr {$first + $spare_tie_loads - 1}]] {
                $iterm connect $net
            }
            lappend held_nets $net
        }
        if {[llength $flops]} {
            set tie [odb::dbInst_create $block $tie_hi ${tag}_tiehi_0]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            lappend held $tie
            set net [odb::dbNet_create $block ${tag}_hi_0]
            [$tie findITerm L_HI] connect $net
            lappend held_nets $net
            # Clock the flops by their region's clock, so that a metal fix can use them on a balanced branch
            set clock_net [expr {$region eq "register_block" ? $reg_net : $pix_net}]
            foreach flop $flops {
                [$flop findITerm RESET_B] connect $net
                [$flop findITerm CLK] connect $clock_net
            }
        }
        # Supplies first, since global connection skips dont_touch cells, then gates, ties and tie nets are
        # dont_touch
        set supplies [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
        foreach inst [concat $held $flops] {
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type in {POWER GROUND}} {
                    set net [dict get $supplies [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
                    if {$net eq "NULL"} {
                        error "spares: no supply net for [$inst getName]/[[$iterm getMTerm] getName]"
                    }
                    $iterm connect $net
                }
            }
        }
        # Leave the flops without dont_touch, since the clock tree builder stops on a dont_touch sink
        foreach inst $held {
            $inst setDoNotTouch 1
        }
        foreach net $held_nets {
            $net setDoNotTouch 1
        }
        puts [format "spares: %s in %s at %.1f %.1f um" $tag $region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr cluster
    }
    puts "spares: $created spare cells in $cluster clusters"
}
