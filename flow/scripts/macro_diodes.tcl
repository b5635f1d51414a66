# Alrescha-HDR antenna diodes at the macros' edges
#
# The GDS holds each macro's own wires and gates, which its LEF gives only in part, so a net into a macro can break
# the antenna rule in the GDS while check_antennas passes. Each macro input, and each gate that a macro output
# drives, therefore gets an antenna diode of its own net beside it, whatever the repair finds, tied inputs included.
# A stage calls protect_macro_gates after every change of the netlist that can move a macro's pin or load onto a new
# net; a gate that already has a diode of its net within reach keeps it. report_macro_diodes then fails the stage on
# any gate without one. The diodes are fixed in place, most of them in the row along each macro's pin edge.
#
# Levels with diodes at the macros' edges: revision C. Revision B's layouts are left as they were signed off.
set macro_diode_levels {c}
set macro_diode_cell sg13g2_antennanp
# A diode counts as beside its gate within this Manhattan distance (um) from the gate's pin. When a stage adds diodes,
# a diode that is not fixed counts only within 5 um less, because legalization can still move it; the stage's
# report holds every gate to the full reach.
set macro_diode_reach 35.0
set macro_diode_margin 5.0
# The pin row's free sites stay empty, as the keepout bars fill there. A cell's n-well reaches 0.24 um past its
# sides, so a diode stands at most 0.48 um from its neighbour (the n-wells touch) or at least 1.10 um from it (rule
# NW.b, 0.62 um between n-wells).
set macro_nwell_touch 0.48
set macro_nwell_apart 1.10

# Each gate that needs a diode: macro inputs on a signal or clock net, then standard-cell inputs on a net that a
# macro drives, so that the inputs, which have no other place, take the pin rows first
proc macro_gates {block} {
    global macro_diode_cell
    set gates {}
    set loads {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm isInputSignal]} {
                lappend gates $iterm
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq $macro_diode_cell} continue
                    lappend loads $load
                }
            }
        }
    }
    return [concat $gates $loads]
}

# Distances (um) from a gate's pin to the nearest fixed and movable diode of its net, -1 for none
proc macro_diode_distances {iterm} {
    global macro_diode_cell
    set box [$iterm getBBox]
    if {[$box dx] == 0 && [$box dy] == 0} {
        error "macro_diodes: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    set x [$box xCenter]
    set y [$box yCenter]
    set fixed -1
    set movable -1
    foreach other [[$iterm getNet] getITerms] {
        if {[[[$other getInst] getMaster] getName] ne $macro_diode_cell} continue
        set kind [expr {[[$other getInst] isFixed] ? "fixed" : "movable"}]
        set other_box [$other getBBox]
        set distance [ord::dbu_to_microns [expr {abs([$other_box xCenter] - $x) + abs([$other_box yCenter] - $y)}]]
        if {[set $kind] < 0 || $distance < [set $kind]} {
            set $kind $distance
        }
    }
    return [list $fixed $movable]
}

# Distance (um) from a gate's pin to the nearest diode of its net, or -1 without one
proc macro_diode_distance {iterm} {
    set found [lsearch -all -inline -not [macro_diode_distances $iterm] -1]
    if {$found eq {}} {
        return -1
    }
    return [tcl::mathfunc::min {*}$found]
}

# The rows that hold a macro's pin diodes: the rows outside the halo across the pin's edge, nearest first, whose
# near side lies within reach of the edge; the first is the one that the pin-edge keepout covers in part. Returns the
# key under which macro_pin_rows holds each row with its occupied x intervals.
proc macro_pin_rows {block macro pin reach} {
    global macro_halo macro_pin_rows
    set box [$macro getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($macro_halo * $dbu)}]
    set south [expr {abs([$pin yCenter] - [$box yMin]) < abs([$pin yCenter] - [$box yMax])}]
    if {min(abs([$pin yCenter] - [$box yMin]), abs([$pin yCenter] - [$box yMax])) > $dbu} {
        error "macro_diodes: [$macro getName] has a pin off its north and south edges"
    }
    set key [list [$macro getName] $south]
    if {[info exists macro_pin_rows] && [dict exists $macro_pin_rows $key]} {
        return $key
    }
    set rows {}
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMax] < [$box xMin] || [$r xMin] > [$box xMax]} continue
        set gap [expr {$south ? [$box yMin] - [$r yMax] : [$r yMin] - [$box yMax]}]
        if {$gap < $halo || $gap > $reach} continue
        lappend rows [list $gap $row]
    }
    if {$rows eq {}} {
        error "macro_diodes: no row beside [$macro getName]'s pins"
    }
    set entries {}
    foreach pair [lsort -integer -index 0 $rows] {
        set row [lindex $pair 1]
        set r [$row getBBox]
        set taken {}
        foreach inst [$block getInsts] {
            set b [$inst getBBox]
            if {[$b yMax] <= [$r yMin] || [$b yMin] >= [$r yMax]} continue
            if {[$b xMax] <= [$r xMin] || [$b xMin] >= [$r xMax]} continue
            lappend taken [list [$b xMin] [$b xMax]]
        }
        lappend entries [list $row $taken]
    }
    dict set macro_pin_rows $key $entries
    return $key
}

# A free place for a diode in the pin rows of a macro's pin, on the rows' sites, nearest to a gate's pin (target)
# and within reach of it, the row nearest the macro first, or ""
proc macro_row_place {block macro pin target width reach} {
    global macro_pin_rows macro_nwell_touch macro_nwell_apart
    set touch [expr {round($macro_nwell_touch * [$block getDbUnitsPerMicron])}]
    set apart [expr {round($macro_nwell_apart * [$block getDbUnitsPerMicron])}]
    set key [macro_pin_rows $block $macro $pin $reach]
    set entries [dict get $macro_pin_rows $key]
    for {set index 0} {$index < [llength $entries]} {incr index} {
        lassign [lindex $entries $index] row taken
        set r [$row getBBox]
        set site [$row getSpacing]
        lassign [$row getOrigin] origin_x origin_y
        set first [expr {round(double([$target xCenter] - $width / 2 - $origin_x) / $site)}]
        # The diode's centre stays within reach of the gate's pin, across the row and along it
        set along [expr {$reach - abs(([$r yMin] + [$r yMax]) / 2 - [$target yCenter])}]
        for {set step 0} {$step * $site <= $along} {incr step} {
            foreach k [list [expr {$first - $step}] [expr {$first + $step}]] {
                set x0 [expr {$origin_x + $k * $site}]
                set x1 [expr {$x0 + $width}]
                if {$x0 < [$r xMin] || $x1 > [$r xMax]} continue
                set free 1
                foreach span $taken {
                    lassign $span left right
                    set gap [expr {max($left - $x1, $x0 - $right)}]
                    if {$gap < 0 || ($gap > $touch && $gap < $apart)} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    lappend taken [list $x0 $x1]
                    dict set macro_pin_rows $key [lreplace $entries $index $index [list $row $taken]]
                    return [list $x0 [$r yMin] [$row getOrient]]
                }
            }
        }
    }
    return ""
}

# The pin-edge keepout overlaps the pin row by a fraction of a micron, which bars the whole row to the legalizer:
# each hard blockage under a diode is split around it, so that the diode's sites count as placeable and the rest
# of the row stays closed
proc open_blockages {block diode} {
    set d [$diode getBBox]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set b [$blockage getBBox]
        if {[$b xMax] <= [$d xMin] || [$b xMin] >= [$d xMax] || [$b yMax] <= [$d yMin] || [$b yMin] >= [$d yMax]} continue
        set pieces {}
        if {[$b xMin] < [$d xMin]} {
            lappend pieces [list [$b xMin] [$d xMin]]
        }
        if {[$b xMax] > [$d xMax]} {
            lappend pieces [list [$d xMax] [$b xMax]]
        }
        set y0 [$b yMin]
        set y1 [$b yMax]
        odb::dbBlockage_destroy $blockage
        foreach piece $pieces {
            odb::dbBlockage_create $block [lindex $piece 0] $y0 [lindex $piece 1] $y1
        }
    }
}

# Put a diode of its net beside each gate that has none within reach, and return how many were added
# A macro input's diode stands in the macro's pin row, on the nearest free sites to the pin, and is fixed there.
# A macro load's diode stands in the driving macro's pin row too, nearest the load, where that is within reach; otherwise
# it goes beside the load, and with -legalize the legalizer places it with every other cell held in place and it is
# fixed there too. Without -legalize, the stage's own legalization places it.
proc protect_macro_gates {stage args} {
    global flow_level macro_diode_levels macro_diode_cell macro_diode_reach macro_diode_margin
    if {$flow_level ni $macro_diode_levels} {
        return 0
    }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $macro_diode_cell]
    if {$master eq "NULL"} {
        error "macro_diodes: no master $macro_diode_cell"
    }
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($macro_diode_reach * $dbu)}]
    set height [$master getHeight]
    set width [$master getWidth]
    set gates [macro_gates $block]
    set added {}
    set fixed 0
    foreach iterm $gates {
        lassign [macro_diode_distances $iterm] to_fixed to_movable
        if {($to_fixed >= 0 && $to_fixed <= $macro_diode_reach)
            || ($to_movable >= 0 && $to_movable <= $macro_diode_reach - $macro_diode_margin)} continue
        set inst [$iterm getInst]
        set pin [$iterm getBBox]
        set place ""
        if {[[$inst getMaster] isBlock]} {
            set place [macro_row_place $block $inst $pin $pin $width $reach]
        } else {
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal] || ![[[$driver getInst] getMaster] isBlock]} continue
                set place [macro_row_place $block [$driver getInst] [$driver getBBox] $pin $width $reach]
                break
            }
        }
        set index 0
        while {[$block findInst macro_diode_${stage}_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master macro_diode_${stage}_$index]
        [$diode findITerm A] connect [$iterm getNet]
        if {$place ne ""} {
            lassign $place x y orient
            $diode setOrient $orient
            $diode setLocation $x $y
            $diode setPlacementStatus FIRM
            open_blockages $block $diode
            incr fixed
        } else {
            $diode setLocation [expr {[$pin xCenter] - $width / 2}] [expr {[$pin yCenter] - $height / 2}]
            $diode setPlacementStatus PLACED
        }
        lappend added $diode
    }
    if {[lsearch $args -legalize] >= 0 && [llength $added] > $fixed} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        # Later legalizations leave them where they are
        foreach diode $added {
            $diode setPlacementStatus FIRM
        }
    }
    puts "macro_diodes: $stage: [llength $gates] gates at the macros' edges, [llength $added] diodes added, $fixed of them in the macros' pin rows"
    return [llength $added]
}

# Report the gates at the macros' edges and the farthest diode; fail on a gate with no diode within reach
proc report_macro_diodes {stage} {
    global flow_level macro_diode_levels macro_diode_reach
    if {$flow_level ni $macro_diode_levels} {
        return
    }
    set block [ord::get_db_block]
    set gates [macro_gates $block]
    set farthest 0.0
    set missing {}
    set distances {}
    foreach iterm $gates {
        set distance [macro_diode_distance $iterm]
        lappend distances $distance
        if {$distance < 0 || $distance > $macro_diode_reach} {
            lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($distance)"
        }
        set farthest [expr {max($farthest, $distance)}]
    }
    set distances [lsort -real $distances]
    set count [llength $distances]
    puts [format "macro_diodes: %s: %d gates at the macros' edges, diode at a median %.2f um, 90%% within %.2f um, farthest %.2f um, %d without one within %.1f um" \
        $stage $count [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {$count * 9 / 10}]] \
        $farthest [llength $missing] $macro_diode_reach]
    if {$missing ne {}} {
        error "macro_diodes: $stage: no diode within reach of [lrange $missing 0 9]"
    }
}
