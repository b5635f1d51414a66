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
repair_design -slew_margin 15 -cap_margin 15
eco_report repaired

eco_finish $::env(OUT_DB) $::env(REPORT_DIR)
