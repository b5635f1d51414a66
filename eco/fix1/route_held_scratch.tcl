# Held-wire routing session

source [file dirname [info script]]/../../flow/scripts/settings.tcl

set work_dir $::env(WORK_DIR)
set_thread_count $::env(THREADS)

proc read_names {path} {
    set file [open $path]
    set names [lsearch -all -inline -not -exact [split [read $file] \n] ""]
    close $file
    return $names
}

# Read the offsets of a patch from its point
# The decoder's getRect has no binding in Tcl or Python, so the four offsets are read from the wire's data
# from the patch's own index on.
proc wire_rect {wire id} {
    return [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]
}

# Write every shape of a routed wire as a special wire, and drop the wire
# The detailed router moves any regular wire that it meets, whatever its wire type, but treats special
# wiring as fixed. Segments are rebuilt from the wire's path points with the default half-width extension.
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set count 0
    set previous {}
    set virtual 0
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set previous {}
            set virtual [expr {$op == $odb::dbWireDecoder_VWIRE}]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set width [[$decoder getRule] getWidth]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            if {$op == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
                set extension [expr {$width / 2}]
            } else {
                lassign [$decoder getPoint_ext] x y extension
            }
            set layer [$decoder getLayer]
            if {$previous ne "" && !$virtual} {
                lassign $previous x0 y0 extension0
                set half [expr {$width / 2}]
                if {$x0 == $x} {
                    if {$y0 < $y} {
                        set box [list [expr {$x - $half}] [expr {$y0 - $extension0}] [expr {$x + $half}] [expr {$y + $extension}]]
                    } else {
                        set box [list [expr {$x - $half}] [expr {$y - $extension}] [expr {$x + $half}] [expr {$y0 + $extension0}]]
                    }
                } elseif {$x0 < $x} {
                    set box [list [expr {$x0 - $extension0}] [expr {$y - $half}] [expr {$x + $extension}] [expr {$y + $half}]]
                } else {
                    set box [list [expr {$x - $extension}] [expr {$y - $half}] [expr {$x0 + $extension0}] [expr {$y + $half}]]
                }
                odb::dbSBox_create $swire $layer {*}$box NONE
                incr count
            }
            set previous [list $x $y $extension]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            lassign $previous x y
            odb::dbSBox_create $swire $via $x $y NONE
            incr count
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set previous [list $x $y [expr {$width / 2}]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lassign [wire_rect $wire [$decoder getJunctionId]] dx0 dy0 dx1 dy1
            lassign $previous x y
            odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] \
                [expr {$x + $dx1}] [expr {$y + $dy1}] NONE
            incr count
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}

# Write a routed wire as one Tcl list per opcode, with layers, vias and rules by name
proc dump_wire {file net} {
    puts $file [list net [$net getName]]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        set id [$decoder getJunctionId]
        switch -- $op [list \
            $odb::dbWireDecoder_END_DECODE { break } \
            $odb::dbWireDecoder_PATH { puts $file [list path [[$decoder getLayer] getName] [$decoder getWireType]] } \
            $odb::dbWireDecoder_JUNCTION { puts $file [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] } \
            $odb::dbWireDecoder_SHORT { puts $file [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] } \
            $odb::dbWireDecoder_VWIRE { puts $file [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] } \
            $odb::dbWireDecoder_POINT { puts $file [list point $id {*}[$decoder getPoint]] } \
            $odb::dbWireDecoder_POINT_EXT { puts $file [list point_ext $id {*}[$decoder getPoint_ext]] } \
            $odb::dbWireDecoder_TECH_VIA { puts $file [list tech_via $id [[$decoder getTechVia] getName]] } \
            $odb::dbWireDecoder_VIA { puts $file [list via $id [[$decoder getVia] getName]] } \
            $odb::dbWireDecoder_RECT { puts $file [list rect {*}[wire_rect $wire $id]] } \
            $odb::dbWireDecoder_RULE { puts $file [list rule [[[$decoder getRule] getNonDefaultRule] getName]] } \
            default { error "scratch: net [$net getName] has wire opcode $op, which the splice does not carry" } \
        ]
    }
}

# Load the patched design from its DEF
# Routing from the patched database itself is known to crash, so the session starts from its DEF.
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$macro_master.lef
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]

# Hold every net that is not routed here
set routed [concat [read_names $::env(NETS_FILE)] [read_names $::env(FREE_FILE)]]
foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "scratch: net $name not found in the DEF"
    }
    set route($name) 1
}
set held 0
set boxes 0
set start [clock milliseconds]
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists route([$net getName])]} {
        continue
    }
    incr boxes [hold_net $net]
    incr held
}
puts [format "scratch: %d nets held as %d special shapes in %.1f s" $held $boxes \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
foreach name $routed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "scratch: old wire of $name dropped"
    }
}

# Route the free nets globally with the flow's layers and adjustments
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $work_dir/congestion.rpt -verbose

# Route in detail, for a few iterations only
# Where held wires block a pin, the router's later iterations take minutes each and do not clear the
# violations; the session stops early so that the blocking neighbours can be freed instead.
detailed_route -output_drc $work_dir/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations [detailed_route_num_drvs]
puts "scratch: detailed route left $violations violations"

# Save the free nets' wires and the DEF for the splice
set file [open $work_dir/routes.txt w]
foreach name $routed {
    dump_wire $file [$block findNet $name]
}
close $file
write_def $work_dir/scratch.def
set file [open $work_dir/scratch_status.txt w]
puts $file [list violations $violations]
close $file
