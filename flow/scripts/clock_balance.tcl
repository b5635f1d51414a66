# Clock tree fan-out and balance

# Split each tree net that drives more than eight loads
# On a small gated group the builder can hang every leaf buffer on the subtree's root buffer, 16 to 32 of them,
# over the fanout limit of 8. The loads go to new buffers in groups of up to eight, ordered along the longer side.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && $master ne "sg13g2_slgcp_1"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            set loads {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lassign [$load getAvgXY] found x y
                    lappend loads [list $x $y [$load getInst] [[$load getMTerm] getName]]
                }
            }
            if {[llength $loads] <= $limit} {
                continue
            }
            set xs [lmap load $loads {lindex $load 0}]
            set ys [lmap load $loads {lindex $load 1}]
            set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                            ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
            set loads [lsort -real -index $axis $loads]
            set groups [expr {([llength $loads] + $limit - 1) / $limit}]
            set size [expr {([llength $loads] + $groups - 1) / $groups}]
            for {set first 0} {$first < [llength $loads]} {incr first $size} {
                set group [lrange $loads $first [expr {$first + $size - 1}]]
                set pins {}
                foreach load $group {
                    set pin [get_pins -quiet "[[lindex $load 2] getName]/[lindex $load 3]"]
                    if {[llength $pin] != 1} {
                        error "cts: no single pin [[lindex $load 2] getName]/[lindex $load 3]"
                    }
                    lappend pins $pin
                }
                set sum_x 0
                set sum_y 0
                foreach load $group {
                    set sum_x [expr {$sum_x + [lindex $load 0]}]
                    set sum_y [expr {$sum_y + [lindex $load 1]}]
                }
                set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
                set y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
                insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location [list $x $y] \
                    -buffer_name clkbuf_split_$count -net_name clknet_split_$count
                set leader [lindex $group 0]
                [[[lindex $leader 2] findITerm [lindex $leader 3]] getNet] setSigType CLOCK
                incr count
            }
            puts "cts: [$net getName] drove [llength $loads] loads, now $groups buffers"
        }
    }
    return $count
}

# Give the slow branch buffers the largest size
# With a buf_8 at the last branch level, an edge arriving at the far leaves of a long branch is slow. On the routed
# wires it came to 0.39 ns, the leaf then took 0.48 ns, and those sinks were the latest by 0.3 ns.
proc upsize_slow_branches {slew_limit} {
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set count 0
    foreach inst [get_cells clkbuf_*] {
        set name [get_full_name $inst]
        if {[get_property $inst ref_name] eq "sg13g2_buf_16"} {
            continue
        }
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction==input"] {
            set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
        }
        if {$worst > $slew_limit} {
            # Take the database instance from the timer's, since names behind a generate block are escaped differently
            [sta::sta_to_db_inst $inst] swapMaster $master
            incr count
        }
    }
    puts "cts: $count branch buffers with an edge over $slew_limit ns at their loads made sg13g2_buf_16"
    return $count
}

# Latest and earliest late arrival over the pixel clock's sinks
proc pixel_clock_arrivals {} {
    set sinks [get_pins -quiet [all_registers -clock clk_pix -edge_triggered -clock_pins]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend sinks [get_pins [$inst getName]/A_CLK]
        }
    }
    set latest -1e30
    set earliest 1e30
    set latest_pin ""
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin $pin
        }
        if {$arrival < $earliest} {
            set earliest $arrival
        }
    }
    return [list $latest $earliest $latest_pin]
}

# Amount by which a sink was already made earlier
proc lowered_by {lowered sink} {
    if {[dict exists $lowered $sink]} {
        return [dict get $lowered $sink]
    }
    return 0.0
}

# Take a buffer out and join its loads to its input net
proc bypass_buffer {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    set loads {}
    foreach term [$out_net getITerms] {
        if {[$term getInst] ne $inst} {
            lappend loads $term
        }
    }
    foreach term $loads {
        $term disconnect
        $term connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

# Sinks of the pixel clock below a tree cell, through buffers and gates
proc sinks_below {inst} {
    set found {}
    set queue [list $inst]
    while {$queue ne {}} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [[$cell findITerm [expr {[[$cell getMaster] getName] eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]] getNet]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set load_inst [$load getInst]
            set master [[$load_inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
                lappend queue $load_inst
            } elseif {[[$load getMTerm] getName] in {CLK A_CLK}} {
                lappend found [get_pins "[$load_inst getName]/[[$load getMTerm] getName]"]
            }
        }
    }
    return $found
}

# Remove the padding that makes branches later than they need be
# The tree builder pads short branches with chains of delay buffers to meet the gated and macro branches, judged on
# estimated wires. On the routed wires the gated branches come out earlier than the rest, so the padding overshoots.
# Going from the root down, a delay buffer inside a chain goes when every sink below it stays at least the margin
# after the earliest sink of the pixel clock. Only a buffer that drives one other buffer goes, so that no driver
# takes a heavier load.
proc trim_delay_buffers {margin} {
    lassign [pixel_clock_arrivals] latest earliest pin
    set floor [expr {$earliest + $margin}]
    set chain {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match delaybuf_* [$inst getName]]} {
            lappend chain [list [get_property [get_pins [$inst getName]/A] arrival_max_rise] $inst]
        }
    }
    set lowered [dict create]
    set removed 0
    foreach entry [lsort -real -index 0 $chain] {
        set inst [lindex $entry 1]
        set name [$inst getName]
        set loads {}
        foreach term [[[$inst findITerm X] getNet] getITerms] {
            if {[$term isInputSignal]} {
                lappend loads [[[$term getInst] getMaster] getName]
            }
        }
        if {[llength $loads] != 1 || ![string match sg13g2_buf_* [lindex $loads 0]]} {
            continue
        }
        set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [lindex $entry 0]}]
        set sinks [sinks_below $inst]
        set low 1e30
        foreach sink $sinks {
            set low [expr {min($low, [get_property $sink arrival_max_rise] - [lowered_by $lowered $sink])}]
        }
        if {$sinks eq {} || $low - $delay < $floor} {
            continue
        }
        foreach sink $sinks {
            dict set lowered $sink [expr {[lowered_by $lowered $sink] + $delay}]
        }
        bypass_buffer $inst
        incr removed
    }
    puts [format "clock: %d delay buffers removed, latest %.3f ns and earliest %.3f ns before" $removed $latest $earliest]
    return $removed
}

# Latest sink's padding, nearest the root first
proc delay_buffers_above {pin} {
    set found {}
    set iterm [sta::sta_to_db_pin $pin]
    while {1} {
        set driver ""
        foreach term [[$iterm getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match delaybuf_* [$inst getName]]} {
            set found [linsert $found 0 $inst]
        }
        set iterm [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} {
            break
        }
    }
    return $found
}

# Put a bypassed buffer back as it was
proc restore_buffer {undo} {
    lassign $undo name master location net_name loads
    set block [ord::get_db_block]
    set in_net [[lindex $loads 0] getNet]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block $net_name]
    $out_net setSigType CLOCK
    [$inst findITerm A] connect $in_net
    [$inst findITerm X] connect $out_net
    foreach term $loads {
        $term disconnect
        $term connect $out_net
    }
}

# Remove the padding above the latest sinks, on estimated wires
# Each step takes out a delay buffer above the latest sink, the one nearest the root first, and keeps the change
# unless the latest arrival or the skew grows by more than 2 ps.
proc trim_latest_padding {steps} {
    lassign [pixel_clock_arrivals] latest earliest pin
    set tried [dict create]
    for {set step 0} {$step < $steps} {incr step} {
        set chain {}
        foreach inst [delay_buffers_above $pin] {
            if {![dict exists $tried [$inst getName]]} {
                lappend chain $inst
            }
        }
        if {$chain eq {}} {
            break
        }
        set inst [lindex $chain 0]
        set undo [list [$inst getName] [$inst getMaster] [$inst getLocation] [[[$inst findITerm X] getNet] getName] \
            [lsearch -all -inline -not -exact [[[$inst findITerm X] getNet] getITerms] [$inst findITerm X]]]
        dict set tried [$inst getName] 1
        bypass_buffer $inst
        estimate_parasitics -placement
        lassign [pixel_clock_arrivals] new_latest new_earliest new_pin
        if {$new_latest <= $latest + 0.002 && $new_latest - $new_earliest <= $latest - $earliest + 0.002} {
            puts [format "cts: removed %s, latest %.3f ns, skew %.3f ns" [lindex $undo 0] $new_latest \
                [expr {$new_latest - $new_earliest}]]
            set latest $new_latest
            set earliest $new_earliest
            set pin $new_pin
        } else {
            puts [format "cts: kept %s, without it the latest would be %.3f ns and the skew %.3f ns" \
                [lindex $undo 0] $new_latest [expr {$new_latest - $new_earliest}]]
            restore_buffer $undo
            estimate_parasitics -placement
        }
    }
}

# Late arrivals at the clock pins of a macro's read capture flops
proc capture_arrivals {macro} {
    set arrivals {}
    foreach out [get_pins $macro/A_DOUT*] {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $out] -filter "direction == input"] {
            set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $load]]/CLK]
            if {$clock_pin ne ""} {
                lappend arrivals [get_property $clock_pin arrival_max_rise]
            }
        }
    }
    return $arrivals
}

# Bring each macro's clock ahead of its read capture flops
# The tree builder pads a macro's clock pin to the registers' latency, which leaves it later than the flops that
# capture its read. Each step takes out the delay buffer nearest the macro that clocks the macro alone, until the
# macro's clock is no later than the earliest capture flop's less late_limit. A step that would bring it more than
# early_limit ahead of the latest capture flop is undone.
proc balance_macro_clocks {late_limit early_limit} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getName]
        set pin [get_pins $macro/A_CLK]
        set captures [capture_arrivals $macro]
        if {$captures eq {}} continue
        while {1} {
            set arrival [get_property $pin arrival_max_rise]
            set first [tcl::mathfunc::min {*}$captures]
            set last [tcl::mathfunc::max {*}$captures]
            if {$arrival <= $first - $late_limit} break
            set own {}
            foreach buffer [delay_buffers_above $pin] {
                if {[llength [sinks_below $buffer]] == 1} {
                    lappend own $buffer
                }
            }
            if {$own eq {}} {
                puts [format "cts: %s clock stays %.3f ns after its earliest capture flop, no delay buffer of its own left" \
                    $macro [expr {$arrival - $first}]]
                break
            }
            set buffer [lindex $own end]
            set undo [list [$buffer getName] [$buffer getMaster] [$buffer getLocation] \
                [[[$buffer findITerm X] getNet] getName] \
                [lsearch -all -inline -not -exact [[[$buffer findITerm X] getNet] getITerms] [$buffer findITerm X]]]
            bypass_buffer $buffer
            estimate_parasitics -placement
            set captures [capture_arrivals $macro]
            set new_arrival [get_property $pin arrival_max_rise]
            if {$new_arrival < [tcl::mathfunc::max {*}$captures] - $early_limit} {
                puts [format "cts: kept %s, without it %s would lead its latest capture flop by %.3f ns" [lindex $undo 0] \
                    $macro [expr {[tcl::mathfunc::max {*}$captures] - $new_arrival}]]
                restore_buffer $undo
                estimate_parasitics -placement
                break
            }
            puts [format "cts: removed %s, %s clock %.3f ns" [lindex $undo 0] $macro $new_arrival]
        }

        # Trim the lead with the size of the macro's own delay buffer nearest to it
        # A delay buffer takes about 0.1 ns, so the last step can leave the macro well ahead of its window's late end.
        set own {}
        foreach buffer [delay_buffers_above $pin] {
            if {[llength [sinks_below $buffer]] == 1} {
                lappend own $buffer
            }
        }
        set captures [capture_arrivals $macro]
        set lead [expr {[tcl::mathfunc::min {*}$captures] - [get_property $pin arrival_max_rise]}]
        set target [expr {$late_limit + 0.03}]
        if {$own ne {} && $lead > $target + 0.03} {
            set buffer [lindex $own end]
            set best [[$buffer getMaster] getName]
            set best_error [expr {abs($lead - $target)}]
            foreach size {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} {
                $buffer swapMaster [[ord::get_db] findMaster $size]
                estimate_parasitics -placement
                set captures [capture_arrivals $macro]
                set arrival [get_property $pin arrival_max_rise]
                set lead [expr {[tcl::mathfunc::min {*}$captures] - $arrival}]
                set lead_last [expr {[tcl::mathfunc::max {*}$captures] - $arrival}]
                if {$lead >= $late_limit && $lead_last <= $early_limit && abs($lead - $target) < $best_error} {
                    set best $size
                    set best_error [expr {abs($lead - $target)}]
                }
            }
            $buffer swapMaster [[ord::get_db] findMaster $best]
            estimate_parasitics -placement
            puts "cts: [$buffer getName] before $macro made $best"
        }
        set captures [capture_arrivals $macro]
        set arrival [get_property $pin arrival_max_rise]
        puts [format "cts: %s clock %.3f ns, capture flops %.3f to %.3f ns" $macro $arrival \
            [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures]]
    }
}

# Clock gate above a flop's clock pin, through the tree's buffers
proc clock_gate_above {iterm} {
    while {1} {
        set driver ""
        foreach term [[$iterm getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            return $driver
        }
        if {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set iterm [$driver findITerm A]
    }
}

# Bring the early capture gates of each macro level with its latest
# A macro's read is captured through up to three gates, and the tree builder leaves their branches up to 0.2 ns
# apart, which is as wide as the macro clock's window. A gate whose flops all come more than the margin before the
# latest capture flop gets a buffer at its clock pin, of the size that brings its latest flop nearest the other.
proc balance_capture_gates {margin} {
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
            set gate [$block findInst $name]
            lassign [$gate getLocation] x y
            set buffer_name delaygate_[incr inserted]
            insert_buffer -buffer_cell sg13g2_buf_8 -net [[[$gate findITerm CLK] getNet] getName] \
                -load_pins [list [get_pins "[$gate getName]/CLK"]] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $buffer_name \
                -net_name ${buffer_name}_net
            # Take the new buffer from the gate's clock net, since the tool may add a number to its name
            set buffer ""
            foreach term [[[$gate findITerm CLK] getNet] getITerms] {
                if {[$term isOutputSignal]} {
                    set buffer [$term getInst]
                }
            }
            if {$buffer eq "" || ![string match ${buffer_name}* [$buffer getName]]} {
                error "balance_capture_gates: no buffer $buffer_name at the clock pin of $name"
            }
            set best sg13g2_buf_8
            set best_error 1e30
            foreach size $sizes {
                $buffer swapMaster [[ord::get_db] findMaster $size]
                estimate_parasitics -placement
                set new_latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
                set error [expr {abs($new_latest - $latest)}]
                if {$new_latest <= $latest + 0.01 && $error < $best_error} {
                    set best $size
                    set best_error $error
                }
            }
            $buffer swapMaster [[ord::get_db] findMaster $best]
            estimate_parasitics -placement
            puts [format "cts: %s %s at the clock pin of %s, its flops now %.3f ns to %.3f against %.3f ns" \
                [$buffer getName] $best $name [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] \
                [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] $latest]
        }
    }
    return $inserted
}
