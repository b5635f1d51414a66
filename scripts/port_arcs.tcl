# Alrescha-HDR: slack of every port in one timing context, for scripts/model_views.py
#
# Environment: ARC_LIBS (Liberty files), ARC_NETLIST, ARC_TOP, ARC_SPEF (empty for a timing model's wrapper),
# ARC_SDC. Prints one line a port:
#   port NAME DIRECTION SLACK_MAX_RISE SLACK_MAX_FALL SLACK_MIN_RISE SLACK_MIN_FALL
# and "port_arcs: done" at the end, so that a session that stops early is seen.
foreach name {ARC_LIBS ARC_NETLIST ARC_TOP ARC_SPEF ARC_SDC} {
    if {![info exists ::env($name)]} {
        puts "port_arcs: $name is not set"
        exit 1
    }
}
foreach lib $::env(ARC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ARC_NETLIST)
link_design $::env(ARC_TOP)
if {$::env(ARC_SPEF) ne ""} {
    read_spef $::env(ARC_SPEF)
}
read_sdc $::env(ARC_SDC)
foreach port [get_ports *] {
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend values [get_property $port $property]
    }
    puts "port [get_full_name $port] [get_property $port direction] [join $values { }]"
}
puts "port_arcs: done"
