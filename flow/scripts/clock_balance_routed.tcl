# Clock balance on routed wires, for the electrical fix stage
# It uses the procedures of clock_balance.tcl, which the fix stage sources first.

# Bring the early capture gates of each macro level with its latest, on routed wires
# On the routed wires the tree's estimates no longer hold: in the signed-off run of revision C the calibration
# macro's host capture gate came out 0.09 ns ahead of its table capture gates, whose flops were level on the
# estimates, and that spread left the macro 0.07 ns of its 0.2 ns window. Here a gate whose flops all come more
# than the margin before the macro's latest capture flop gets a buffer at its clock pin, of the size that brings its
# latest flop nearest the other without passing it by more than 0.01 ns; where no size does, the buffer goes again.
# Timing is on the extracted wires; only a new net is estimated, so nothing here re-estimates the rest.
proc level_capture_gates_routed {margin prefix} {
    set block [ord::get_db_block]
    set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
    set inserted 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getName]
        set groups [dict create]
        foreach out [get_pins $macro/A_DOUT*] {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $out] -filter "direction == input"] {
                set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $load]]/CLK]
                if {$clock_pin eq ""} continue
                set gate [clock_gate_above [sta::sta_to_db_pin $clock_pin]]
                if {$gate ne ""} {
                    dict lappend groups [$gate getName] $clock_pin
                }
            }
        }
        set latest -1e30
        dict for {name pins} $groups {
            foreach pin $pins {
                set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
            }
        }
        dict for {name pins} $groups {
            set group_latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
            if {$group_latest >= $latest - $margin} continue
            set group_first [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
            set gate [$block findInst $name]
            lassign [$gate getLocation] x y
            set buffer_name ${prefix}_[incr inserted]
            insert_buffer -buffer_cell sg13g2_buf_8 -net [[[$gate findITerm CLK] getNet] getName] \
                -load_pins [list [get_pins "[$gate getName]/CLK"]] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer_name \
                -net_name ${buffer_name}_net
            set buffer ""
            foreach term [[[$gate findITerm CLK] getNet] getITerms] {
                if {[$term isOutputSignal]} {
                    set buffer [$term getInst]
                }
            }
            if {$buffer eq "" || ![string match ${buffer_name}* [$buffer getName]]} {
                error "level_capture_gates_routed: no buffer $buffer_name at the clock pin of $name"
            }
            [[$buffer findITerm X] getNet] setSigType CLOCK
            set best ""
            set best_error 1e30
            foreach size $sizes {
                $buffer swapMaster [[ord::get_db] findMaster $size]
                set new_latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
                set error [expr {abs($new_latest - $latest)}]
                if {$new_latest <= $latest + 0.01 && $error < $best_error} {
                    set best $size
                    set best_error $error
                }
            }
            if {$best eq ""} {
                set buffer_name [$buffer getName]
                bypass_buffer $buffer
                puts [format "fix: %s of %s left out, every size brings its flops more than 0.01 ns past %.3f ns" \
                    $buffer_name $name $latest]
                continue
            }
            $buffer swapMaster [[ord::get_db] findMaster $best]
            puts [format "fix: %s %s at the clock pin of %s, its flops %.3f to %.3f ns, before %.3f to %.3f, against %.3f ns" \
                [$buffer getName] $best $name [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] \
                [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] \
                $group_first $group_latest $latest]
        }
    }
    return $inserted
}
