# Alrescha-HDR scan stitching

# Order flops along a snake of horizontal bands, upward or downward
proc snake_order {flops band upward} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend keyed [list [expr {int($y / $band)}] $x $inst]
    }
    set order [expr {$upward ? "-increasing" : "-decreasing"}]
    set ordered {}
    set last_band ""
    set row {}
    set flip 0
    foreach entry [lsort -integer -index 0 $order [lsort -integer -index 1 $keyed]] {
        lassign $entry band_index x inst
        if {$band_index ne $last_band && $last_band ne ""} {
            lappend ordered {*}[expr {$flip ? [lreverse $row] : $row}]
            set row {}
            set flip [expr {!$flip}]
        }
        set last_band $band_index
        lappend row $inst
    }
    lappend ordered {*}[expr {$flip ? [lreverse $row] : $row}]
    return $ordered
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sort scan flops by clock domain
set domain_flops [dict create]
foreach clock [dict keys $scan_chains] {
    dict set domain_flops $clock {}
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
    if {[llength $clocks] != 1 || ![dict exists $domain_flops [lindex $clocks 0]]} {
        error "scan: [$inst getName] is clocked by '$clocks', not by one scan domain"
    }
    dict lappend domain_flops [lindex $clocks 0] $inst
}

# Find first synchronizer stages: a flop whose D comes from another domain, a port or a tie cell
proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {[$driver findITerm SCD] ne "NULL"} {
            set clocks [lmap c [get_property [get_pins [$driver getName]/CLK] clocks] {get_name $c}]
            return [expr {$clocks ne [list $clock]}]
        }
    }
    return 0
}

# Net of a port, created if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Split each domain into balanced slices by x, and snake up and down within each slice
set band [expr {round($scan_band * $dbu)}]
set chain_count 0
set scan_flops 0
dict for {clock chains} $scan_chains {
    set keyed [lmap inst [dict get $domain_flops $clock] {list [lindex [$inst getLocation] 0] $inst}]
    set flops [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set total [llength $flops]
    set count [llength $chains]
    if {$total < 2 * $count} {
        error "scan: $total flops in $clock cannot fill $count chains"
    }
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set slice [lrange $flops $first $last]
        set half [expr {[llength $slice] / 2}]
        set chain [concat [snake_order [lrange $slice 0 [expr {$half - 1}]] $band 1] \
                          [snake_order [lrange $slice $half end] $band 0]]

        # Move a first synchronizer stage away from the chain's end
        set end [expr {[llength $chain] - 1}]
        while {$end > 0 && [first_stage [lindex $chain $end] $clock]} {
            incr end -1
        }
        if {$end == 0} {
            error "scan: chain of $clock has only first synchronizer stages"
        }
        set chain [concat [lrange $chain 0 $end-1] [lrange $chain $end+1 end] [list [lindex $chain $end]]]

        # Connect scan_in, each Q to the next SCD, and the last Q to scan_out
        set bit [lindex $chains $index]
        set previous [port_net "scan_in\[$bit\]"]
        foreach inst $chain {
            set scan_input [$inst findITerm SCD]
            if {[$scan_input getNet] ne "NULL"} {
                $scan_input disconnect
            }
            $scan_input connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm Q] connect $previous
            }
        }

        # Drop the tie that held scan_out low and put the port on the last Q
        set out_bterm [$block findBTerm "scan_out\[$bit\]"]
        set old_net [$out_bterm getNet]
        if {$old_net ne "NULL"} {
            $out_bterm disconnect
            foreach iterm [$old_net getITerms] {
                set driver [$iterm getInst]
                if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }
        $out_bterm connect $previous
        puts [format "scan: chain %d in %s, %d flops, from %s to %s" $bit $clock [llength $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr chain_count
        incr scan_flops [llength $chain]
    }
}
puts "scan: $chain_count chains stitched over $scan_flops flops"
