# Timing ECO round 4, the first at 120 MHz

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extract.tcl
set eco_func_sdc $flow_root/flow/constraints/alrescha_eco120_func.sdc

# Load the 115 MHz grade's last layout at 120 MHz with its own extracted parasitics
eco_extract $::env(IN_DB) $::env(REPORT_DIR)/parasitics
eco_load $::env(IN_DB) $::env(REPORT_DIR)/parasitics
eco_report start
eco_snapshot
eco_freeze
eco_start_routing

# Buffer every driver with an edge slower than 0.3 ns on any of the ten worst paths into an endpoint within 0.15 ns
# of failing. The direction unit's one-size gates (sg13g2_o21ai_1, a21oi_1, xnor2_1) drive long nets with edges up
# to 0.5 ns, which also lengthen the capturing flop's setup time. The buffer stands at the driver's pin and takes
# over the long net. Sizing waits for the next round: in one session with these buffers, repair_timing stopped on
# GRT-0703 in the incremental global route.
set drivers [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 10 -slack_max 0.15] {
    foreach pin [[$path_end path] pins] {
        if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output"} continue
        if {[get_property $pin slew_max] > 0.3} {
            dict set drivers [get_full_name $pin] 1
        }
    }
}
set block [ord::get_db_block]
set buffered 0
foreach name [lsort [dict keys $drivers]] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} continue
    set box [$iterm getBBox]
    set tag [string map {\\ {} . _ / _ [ _ ] _ $ _} [$inst getName]_[[$iterm getMTerm] getName]]
    insert_buffer -net [get_nets -of_objects [get_pins $name]] -buffer_cell sg13g2_buf_4 \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
        -buffer_name eco4_buf_$tag -net_name eco4_$tag
    puts "eco: buffered $name"
    incr buffered
}
puts "eco: buffered $buffered drivers"
eco_report repaired

eco_finish $::env(OUT_DB) $::env(REPORT_DIR)
