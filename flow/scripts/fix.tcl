# Alrescha-HDR electrical fix after routing

source [file dirname [info script]]/../../eco/common.tcl
source [file dirname [info script]]/../../eco/extract.tcl
set eco_func_sdc $func_sdc

# Load the repaired layout on its own extraction
eco_extract $::env(IN_DB) $::env(REPORT_DIR)/parasitics
eco_load $::env(IN_DB) $::env(REPORT_DIR)/parasitics
eco_report start
eco_snapshot
eco_start_routing

# Give the far sinks of a slow clock net a buffer of their own
# The typical corner allows 150 ps at a register, gate or macro clock pin; at the slow corner 0.15 ns leaves that margin. The edge is
# slow from the wire alone, even behind a buf_16: the gated configuration registers lie far apart beside the logic
# that they feed.
set split 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slew_max_rise] > 0.15} {
            lappend far $pin
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {$far eq {}} continue
    set location [list [ord::dbu_to_microns [expr {round($sum_x / [llength $far])}]] \
        [ord::dbu_to_microns [expr {round($sum_y / [llength $far])}]]]
    insert_buffer -load_pins $far -buffer_cell sg13g2_buf_8 -location $location \
        -buffer_name fix_clkbuf_$split -net_name fix_clknet_$split
    puts "fix: [llength $far] far loads of [$net getName] on a buffer of their own"
    incr split
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fix_clkbuf_* [$inst getName]]} {
        [[$inst findITerm X] getNet] setSigType CLOCK
    }
}

# Give the macro input pins of a net with a slow edge at them a buffer beside the pins
# The antenna diodes that routing adds after this repair load a long mask net further: on revision C the 32
# calibration mask pins of one net came out 1% over their slew limit at sign-off.
set macro_nets 0
if {$fix_macro_slew_ns ne ""} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set pins {}
        set worst 0.0
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} continue
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            lappend pins $pin
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        if {$pins eq {} || $worst < $fix_macro_slew_ns} continue
        set location [list [ord::dbu_to_microns [expr {round($sum_x / [llength $pins])}]] \
            [ord::dbu_to_microns [expr {round($sum_y / [llength $pins])}]]]
        insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location $location \
            -buffer_name fix_macro_buf_$macro_nets -net_name fix_macro_net_$macro_nets
        puts [format "fix: %d macro pins of %s with a %.3f ns edge, on a buffer beside them" [llength $pins] \
            [$net getName] $worst]
        incr macro_nets
    }
}

# Buffer the drivers of nets with a slow edge, then repair slew and capacitance
# The reroute after the repair can take a net around the macros, longer than any estimate before it: a
# sg13g2_xnor2_1 was left driving 0.21 pF with a 2.65 ns edge. The kit has that gate in one size only.
set slow_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    if {$driver eq "" || $worst < 1.5} continue
    set box [$driver getBBox]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
        -buffer_name fix_buf_$slow_nets -net_name fix_net_$slow_nets
    puts [format "fix: %s drives %s with a %.2f ns edge, buffered" [[$driver getInst] getName] [$net getName] $worst]
    incr slow_nets
}

# Balance the pixel clock on the routed wires, on levels that hold macro clocks to a window
# The far-load buffers above and the repairs after the tree move sinks by up to 0.3 ns against the tree's
# estimates. Timing here is on the extracted wires, with the new nets estimated. Each leaf net's sinks that arrive
# more than 0.55 ns before the latest get a buffer of the size that brings them nearest 0.5 ns before it. First each
# macro's capture gates are levelled again, and last each macro's clock is placed in the middle of its window.
if {[llength $macro_capture_window] == 2} {
    source [file dirname [info script]]/clock_balance.tcl
    source [file dirname [info script]]/clock_balance_routed.tcl
    set block [ord::get_db_block]
    set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
    level_capture_gates_routed 0.05 fix_capgate
    # Sign-off holds a clock pin's edge to 150 ps at the typical corner. The new nets are estimated here, and
    # buf_1 and buf_2 at eight flops came out at 156 ps routed, so a skew buffer is buf_4 at the least.
    set skew_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
    set skew_buffer_slew 0.17
    set macro_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_pins [get_pins [$inst getName]/A_CLK]
        }
    }
    set sinks [concat [get_pins -quiet [all_registers -clock clk_pix -edge_triggered -clock_pins]] $macro_pins]
    set latest [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]
    set early [dict create]
    foreach pin $sinks {
        if {$pin in $macro_pins || [get_property $pin arrival_max_rise] >= $latest - 0.55} continue
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set balanced 0
    dict for {net pins} $early {
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set location [list [ord::dbu_to_microns [expr {round($sum_x / [llength $pins])}]] \
            [ord::dbu_to_microns [expr {round($sum_y / [llength $pins])}]]]
        insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location $location \
            -buffer_name fix_skewbuf_$balanced -net_name fix_skewnet_$balanced
        set buffer ""
        foreach term [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set buffer [$term getInst]
            }
        }
        [[$buffer findITerm X] getNet] setSigType CLOCK
        set best sg13g2_buf_8
        set best_error 1e30
        foreach size $skew_sizes {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            set first [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
            set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
            set error [expr {abs($first - ($latest - 0.5))}]
            if {$slew <= $skew_buffer_slew && $error < $best_error} {
                set best $size
                set best_error $error
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster $best]
        puts [format "fix: %d sinks of %s on %s %s, now from %.3f ns against the latest %.3f ns" [llength $pins] $net \
            [$buffer getName] $best [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] $latest]
        incr balanced
    }
    lassign $macro_capture_window late_limit early_limit
    # Place each macro's clock at the middle of its window, as the routed clock check reads it. The check's
    # extraction put the macro 0.00 to 0.05 ns later against its capture flops than these wires did (runs
    # signoff-c-1 and signoff-c-2), so the aim is 0.025 ns earlier. The macro's own delay buffer nearest to it is
    # sized first, which moves nothing else; a macro still too far ahead then gets a buffer at its clock pin.
    set offset 0.025
    # A macro clock pin's edge stays well inside sign-off's 150 ps at the typical corner (0.055 ns at the slow corner
    # in the signed-off run)
    set macro_clock_slew 0.12
    foreach pin $macro_pins {
        set macro [file dirname [get_full_name $pin]]
        set captures [capture_arrivals $macro]
        set first [tcl::mathfunc::min {*}$captures]
        set last [tcl::mathfunc::max {*}$captures]
        set aim [expr {(($first - $late_limit) + ($last - $early_limit)) / 2.0 - $offset}]
        set before [get_property $pin arrival_max_rise]
        set own {}
        foreach buffer [delay_buffers_above $pin] {
            if {[llength [sinks_below $buffer]] == 1} {
                lappend own $buffer
            }
        }
        if {$own ne {}} {
            set buffer [lindex $own end]
            set best [[$buffer getMaster] getName]
            set best_error [expr {abs($before - $aim)}]
            foreach size $sizes {
                $buffer swapMaster [[ord::get_db] findMaster $size]
                set arrival [get_property $pin arrival_max_rise]
                set error [expr {abs($arrival - $aim)}]
                if {[get_property $pin slew_max_rise] <= $macro_clock_slew && $error < $best_error} {
                    set best $size
                    set best_error $error
                }
            }
            $buffer swapMaster [[ord::get_db] findMaster $best]
        }
        set arrival [get_property $pin arrival_max_rise]
        puts [format "fix: %s clock %.3f ns (%.3f before, aim %.3f), capture flops %.3f to %.3f ns, leads them by %.3f to %.3f ns, %.3f to %.3f as the check reads" \
            $macro $arrival $before $aim $first $last [expr {$first - $arrival}] [expr {$last - $arrival}] \
            [expr {$first - $arrival - $offset}] [expr {$last - $arrival - $offset}]]
        # Only a macro clock still too far ahead can be helped further, by a buffer that delays it
        if {$last - $arrival - $offset <= $early_limit - 0.02} continue
        # The buffer goes outside the macro, 12 um across the pin's edge, and is legalized at once with every other
        # cell held, so that its size is chosen where it stands: the rows along the pin edge can be full.
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        set macro_box [[$iterm getInst] getBBox]
        set side [expr {abs($y - [$macro_box yMax]) < abs($y - [$macro_box yMin]) ? 12000 : -12000}]
        insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_16 \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + $side}]]] \
            -buffer_name fix_macrobuf_$balanced -net_name fix_macronet_$balanced
        set buffer ""
        foreach term [[$iterm getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set buffer [$term getInst]
            }
        }
        [[$buffer findITerm X] getNet] setSigType CLOCK
        set held {}
        foreach other [$block getInsts] {
            if {$other ne $buffer && [$other getPlacementStatus] eq "PLACED"} {
                $other setPlacementStatus LOCKED
                lappend held $other
            }
        }
        detailed_placement
        foreach other $held {
            $other setPlacementStatus PLACED
        }
        set place [$buffer getBBox]
        set distance [expr {abs(([$place xMin] + [$place xMax]) / 2 - $x) + abs(([$place yMin] + [$place yMax]) / 2 - $y)}]
        puts [format "fix: %s legalized at %.2f %.2f um, %.2f um from %s" [$buffer getName] \
            [ord::dbu_to_microns [$place xMin]] [ord::dbu_to_microns [$place yMin]] [ord::dbu_to_microns $distance] \
            [get_full_name $pin]]
        # Only the strong sizes: the legalized buffer can stand far from the pin, and a weak one's delay on that wire
        # came out 0.13 ns over its estimate once routed, where the estimate was 0.08 ns
        set best sg13g2_buf_16
        set best_error 1e30
        foreach size {sg13g2_buf_16 sg13g2_buf_8} {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            set arrival [get_property $pin arrival_max_rise]
            set error [expr {abs($arrival - $aim)}]
            if {[get_property $pin slew_max_rise] > $macro_clock_slew} {
                set error [expr {$error + 1.0}]
            }
            if {$error < $best_error} {
                set best $size
                set best_error $error
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster $best]
        set arrival [get_property $pin arrival_max_rise]
        puts [format "fix: %s clock on %s %s, %.3f ns, leads its capture flops by %.3f to %.3f ns, %.3f to %.3f as the check reads" \
            $macro [$buffer getName] $best $arrival [expr {$first - $arrival}] [expr {$last - $arrival}] \
            [expr {$first - $arrival - $offset}] [expr {$last - $arrival - $offset}]]
        incr balanced
    }
}

repair_design -slew_margin 15 -cap_margin 15
eco_report repaired

# Diodes for macro pins and macro loads that the fix moved onto new nets; eco_finish legalizes them
source [file dirname [info script]]/macro_diodes.tcl
protect_macro_gates fix
report_macro_diodes fix

eco_finish $::env(OUT_DB) $::env(REPORT_DIR)
