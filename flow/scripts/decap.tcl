# Alrescha-HDR decoupling capacitance

proc insert_block_decap {} {
    global decap_cells decap_target_pf decap_tile decap_free_share decap_keep_sites
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set tile [expr {round($decap_tile * $dbu)}]
    set columns [expr {([$core dx] + $tile - 1) / $tile}]

    # Decap masters, largest first, with their width and capacitance
    set masters {}
    foreach {name cap} $decap_cells {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "decap: no master $name"
        }
        lappend masters [list $master [$master getWidth] $cap]
    }
    set masters [lsort -integer -decreasing -index 1 $masters]
    lassign [lindex $masters 0] big_master big_width big_cap
    lassign [lindex $masters end] small_master small_width small_cap
    set cap_per_dbu [expr {double($big_cap) / $big_width}]

    # Current of each tile (capacitances below are in fF)
    set scene [sta::find_scene slow]
    set current [dict create]
    set total_current 0.0
    foreach cell [get_cells *] {
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isCore]} continue
        set power [lindex [sta::instance_power $cell $scene] 3]
        set box [$inst getBBox]
        set key [expr {(((([$box yMin] + [$box yMax]) / 2) - [$core yMin]) / $tile) * $columns + ((([$box xMin] + [$box xMax]) / 2) - [$core xMin]) / $tile}]
        dict set current $key [expr {[dict exists $current $key] ? [dict get $current $key] + $power : $power}]
        set total_current [expr {$total_current + $power}]
    }
    if {$total_current <= 0.0} {
        error "decap: the power analysis gives the cells no current"
    }

    # Free gaps of each row, by tile of their centre
    set occupied [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set blocked {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend blocked [$blockage getBBox]
        }
    }
    set gaps [dict create]
    set free [dict create]
    foreach row [$block getRows] {
        set site_width [[$row getSite] getWidth]
        set box [$row getBBox]
        set y [$box yMin]
        set spans [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
        foreach area $blocked {
            if {[$area yMin] < [$box yMax] && [$area yMax] > $y} {
                lappend spans [list [$area xMin] [$area xMax]]
            }
        }
        set spans [lsort -integer -index 0 $spans]
        set x [$box xMin]
        foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
            lassign $span x0 x1
            if {$x0 > $x && $x < [$box xMax]} {
                # On the row's sites: a blockage or a macro edge may fall between them
                set start [expr {[$box xMin] + (($x - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
                set end [expr {min($x0, [$box xMax])}]
                set end [expr {[$box xMin] + (($end - [$box xMin]) / $site_width) * $site_width}]
                # Split the gap at the tiles' edges, so that each piece belongs to one tile
                while {$end - $start >= $small_width} {
                    set column [expr {($start - [$core xMin]) / $tile}]
                    set edge [expr {[$core xMin] + ($column + 1) * $tile}]
                    set edge [expr {[$box xMin] + (($edge - [$box xMin]) / $site_width) * $site_width}]
                    set piece_end [expr {min($end, $edge)}]
                    if {$piece_end <= $start} {
                        set piece_end [expr {min($end, $start + $site_width)}]
                    }
                    # Room for decap: at most decap_free_share of the gap, and decap_keep_sites left free in one piece
                    # The free piece leaves room beside the logic for the repair after routing and the timing ECO.
                    set width [expr {$piece_end - $start}]
                    set room [expr {min(int($decap_free_share * $width / $site_width), $width / $site_width - $decap_keep_sites) * $site_width}]
                    if {$room >= $small_width} {
                        set key [expr {(($y + [[$row getSite] getHeight] / 2 - [$core yMin]) / $tile) * $columns + $column}]
                        dict lappend gaps $key [list $row $start $piece_end $room]
                        dict set free $key [expr {[dict exists $free $key] ? [dict get $free $key] + $room : $room}]
                    }
                    set start $piece_end
                }
            }
            set x [expr {max($x, $x1)}]
        }
    }

    # Share the target out by current, up to each tile's limit
    set limit [dict map {key width} $free {expr {$width * $cap_per_dbu}}]
    set given [dict create]
    set open [dict keys $free]
    set left [expr {$decap_target_pf * 1000.0}]
    for {set pass 0} {$pass < 200 && $left > 0.01 && [llength $open]} {incr pass} {
        set weight 0.0
        foreach key $open {
            set weight [expr {$weight + ([dict exists $current $key] ? [dict get $current $key] : 0.0)}]
        }
        if {$weight <= 0.0} break
        set still {}
        set handed 0.0
        foreach key $open {
            set share [expr {$left * ([dict exists $current $key] ? [dict get $current $key] : 0.0) / $weight}]
            set now [expr {[dict exists $given $key] ? [dict get $given $key] : 0.0}]
            set room [expr {[dict get $limit $key] - $now}]
            set take [expr {min($share, $room)}]
            dict set given $key [expr {$now + $take}]
            set handed [expr {$handed + $take}]
            if {$take < $room} {
                lappend still $key
            }
        }
        set left [expr {$left - $handed}]
        set open $still
    }
    # What the tiles with current cannot take goes to the rest by their room
    if {$left > 0.01} {
        set room_left 0.0
        dict for {key cap} $limit {
            set room_left [expr {$room_left + $cap - ([dict exists $given $key] ? [dict get $given $key] : 0.0)}]
        }
        if {$room_left > 0.0} {
            set part [expr {min(1.0, $left / $room_left)}]
            dict for {key cap} $limit {
                set now [expr {[dict exists $given $key] ? [dict get $given $key] : 0.0}]
                dict set given $key [expr {$now + $part * ($cap - $now)}]
            }
            set left [expr {$left - $part * $room_left}]
        }
    }
    if {$left > 10.0 * $decap_target_pf} {
        error [format "decap: %.1f pF of %.1f pF found no room" [expr {$left / 1000.0}] $decap_target_pf]
    }

    # Place the decap at the west end of each gap's room, so that the free sites stay in one piece at the east end
    set count 0
    set total_cap 0.0
    set carry 0.0
    dict for {key cap} $given {
        set share [expr {$cap / ($cap_per_dbu * [dict get $free $key])}]
        foreach gap [dict get $gaps $key] {
            lassign $gap row x0 x1 room
            set want [expr {$share * $room + $carry}]
            set cells {}
            set width 0
            foreach entry $masters {
                lassign $entry master master_width master_cap
                while {$width + $master_width <= $want && $width + $master_width <= $room} {
                    lappend cells $entry
                    incr width $master_width
                }
            }
            set carry [expr {$want - $width}]
            if {$width == 0} continue
            set x $x0
            foreach entry $cells {
                lassign $entry master master_width master_cap
                set inst [odb::dbInst_create $block $master decap_$count]
                $inst setOrient [$row getOrient]
                $inst setLocation $x [[$row getBBox] yMin]
                $inst setPlacementStatus PLACED
                incr x $master_width
                incr count
                set total_cap [expr {$total_cap + $master_cap}]
            }
        }
    }
    puts [format "decap: %d cells, %.1f pF in %d tiles of %.0f um (target %.1f pF)" \
        $count [expr {$total_cap / 1000.0}] [dict size $given] $decap_tile [expr {$decap_target_pf}]]
    return $total_cap
}
