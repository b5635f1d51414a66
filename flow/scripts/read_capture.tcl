# Alrescha-HDR read capture placement

# Place each macro's read capture flops in rows along its data pins
# A read leaves about 0.2 ns at 115 MHz, too little for a wire buffer, so every flop that an A_DOUT bit drives
# goes into the rows next to the pin edge, in the order of its pin, and stays fixed from there on.
proc place_read_capture {} {
    global pin_edge_keepout
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set keepout [expr {round($pin_edge_keepout * $dbu)}]
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set core [$block getCoreArea]
    set placed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set pins_south [expr {[$inst getOrient] eq "R0"}]

        # Collect the flops of each data pin
        set flops {}
        set total_width 0
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {$cell eq $inst || ![$load isInputSignal]} continue
                if {![[$cell getMaster] isSequential]} {
                    error "read_capture: [$inst getName] [[$iterm getMTerm] getName] drives [$cell getName], not a flop"
                }
                lappend flops [list $pin_x [$cell getName] $cell]
                incr total_width [[$cell getMaster] getWidth]
            }
        }
        set flops [lsort -integer -index 0 [lsort -index 1 $flops]]
        set row_count [expr {int(ceil(double($total_width) / (0.8 * [$box getDX])))}]

        # Fill the rows next to the pin edge in turn, each flop as near its pin as the row allows
        for {set row 0} {$row < $row_count} {incr row} {
            if {$pins_south} {
                set y [expr {[$box yMin] - $keepout - ($row + 1) * $row_height}]
                set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
            } else {
                set y [expr {[$box yMax] + $keepout + $row * $row_height}]
                set y [expr {[$core yMin] + (($y - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
            }
            set row_y($row) $y
            set next_x($row) [$core xMin]
            set orient($row) NONE
            foreach candidate $rows {
                if {[[$candidate getBBox] yMin] == $y} {
                    set orient($row) [$candidate getOrient]
                    break
                }
            }
            if {$orient($row) eq "NONE"} {
                error "read_capture: no row at [expr {$y / double($dbu)}] um next to [$inst getName]"
            }
        }
        set index 0
        foreach entry $flops {
            lassign $entry pin_x name cell
            set row [expr {$index % $row_count}]
            set width [[$cell getMaster] getWidth]
            set x [expr {max($pin_x - $width / 2, $next_x($row))}]
            set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
            if {$x + $width > [$core xMax]} {
                error "read_capture: $name does not fit in its row next to [$inst getName]"
            }
            $cell setOrient $orient($row)
            $cell setLocation $x $row_y($row)
            $cell setPlacementStatus FIRM
            set next_x($row) [expr {$x + $width}]
            incr index
        }
        incr placed [llength $flops]
        puts [format "read_capture: %s, %d capture flops in %d rows within %.1f um of its pins" [$inst getName] \
            [llength $flops] $row_count [expr {($pin_edge_keepout * $dbu + $row_count * $row_height) / double($dbu)}]]
    }
    return $placed
}
