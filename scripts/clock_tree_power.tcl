# Clock tree trace for the power report

source [file dirname [info script]]/../flow/scripts/settings.tcl
foreach var {TRACE_DB TRACE_DIR} {
    if {![info exists ::env($var)]} {
        puts "clock_tree_power: FAIL, $var is not set"
        exit 1
    }
}
set database $::env(TRACE_DB)
set trace_dir $::env(TRACE_DIR)
if {![file readable $database]} {
    puts "clock_tree_power: FAIL, cannot read $database"
    exit 1
}
file mkdir $trace_dir
puts "clock_tree_power: tracing the clocks of [file tail $database]"

# Load the cell functions and the database
# Only the buffer and inverter functions and the register list are taken from the libraries, so one corner does.
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Collect the registers and their clock pins
set register_clock_pins [dict create]
foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
    dict set register_clock_pins [string map {\\ {}} [get_full_name $pin]] 1
}
set flops {}
foreach cell [get_cells -quiet [all_registers -edge_triggered -cells]] {
    if {![get_property [get_lib_cells -of_objects $cell] is_memory]} {
        lappend flops $cell
    }
}
if {[llength $flops] == 0} {
    puts "clock_tree_power: FAIL, no flip-flops in [file tail $database]"
    exit 1
}
set file [open $trace_dir/flops.tsv w]
puts $file "instance\tmaster"
foreach flop $flops {
    puts $file "[string map {\\ {}} [get_full_name $flop]]\t[get_property $flop ref_name]"
}
close $file

# Give each master its part in the tree
# Clock gates are told by name, since OpenROAD's Tcl interface gives no clock gate flag for a Liberty cell.
proc master_role {master} {
    global master_roles
    set name [$master getName]
    if {![info exists master_roles($name)]} {
        set lib_cell [sta::find_liberty_cell $name]
        if {[regexp {^sg13g2_s?lgcp_} $name]} {
            set master_roles($name) gate
        } elseif {$lib_cell ne "NULL" && [$lib_cell is_buffer]} {
            set master_roles($name) buffer
        } elseif {$lib_cell ne "NULL" && [$lib_cell is_inverter]} {
            set master_roles($name) inverter
        } else {
            set master_roles($name) none
        }
    }
    return $master_roles($name)
}

# Sum a routed wire by layer
# Lengths run between successive points of a path on one layer. Vias change the layer and add no length.
# One decoder serves every wire, because deleting a decoder from Tcl crashed OpenROAD with a double free.
set decoder [odb::dbWireDecoder]
proc wire_lengths {wire} {
    global decoder
    set lengths [dict create]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                            $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            if {$opcode == $::odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
            } else {
                lassign [$decoder getPoint_ext] x y
            }
            if {$last ne ""} {
                lassign $last x0 y0
                dict incr lengths $layer [expr {abs($x - $x0) + abs($y - $y0)}]
            }
            set last [list $x $y]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getLayer] getName]
        }
    }
    return $lengths
}

# Open the trace tables
set cell_file [open $trace_dir/cells.tsv w]
puts $cell_file "clock\tlevel\tinstance\tmaster\trole\tparent\tinput_net\toutput_net"
set load_file [open $trace_dir/loads.tsv w]
puts $load_file "clock\tdriver\tinstance\tmaster\tpin\tkind"
set wire_file [open $trace_dir/wires.tsv w]
puts $wire_file "clock\tnet\tdriver\tlayer\tlength_um"

# Walk each clock from its port through buffers, inverters and gates
foreach clock {clk_pix clk_reg} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "clock_tree_power: FAIL, no clock port $clock in [file tail $database]"
        exit 1
    }
    set queue [list [list [$bterm getNet] 0 $clock]]
    set cells 0
    set sinks 0
    set others 0
    set nets 0
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net level driver
        set net_name [string map {\\ {}} [$net getName]]
        if {[info exists visited($net_name)]} {
            puts "clock_tree_power: FAIL, $net_name is reached twice"
            exit 1
        }
        set visited($net_name) 1
        incr nets

        # Measure the net's wire
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                puts "clock_tree_power: FAIL, clock net $net_name has no routed wire"
                exit 1
            }
        } else {
            dict for {layer length} [wire_lengths $wire] {
                puts $wire_file [format "%s\t%s\t%s\t%s\t%.3f" $clock $net_name $driver $layer \
                    [expr {double($length) / $microns}]]
            }
        }

        # Follow tree cells, and record every other load
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            set name [string map {\\ {}} [$inst getName]]
            set role [master_role $master]
            if {$role eq "gate" && $pin eq "CLK"} {
                set output [$inst findITerm GCLK]
            } elseif {$role in {buffer inverter}} {
                set output ""
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal]} {
                        set output $other
                    }
                }
            } else {
                if {[$master isBlock]} {
                    set kind macro
                    incr sinks
                } elseif {[dict exists $register_clock_pins $name/$pin]} {
                    set kind register
                    incr sinks
                } else {
                    set kind other
                    incr others
                }
                puts $load_file "$clock\t$driver\t$name\t[$master getName]\t$pin\t$kind"
                continue
            }
            if {$output eq "" || $output eq "NULL"} {
                puts "clock_tree_power: FAIL, no output pin on $name"
                exit 1
            }
            set output_net [$output getNet]
            set output_name ""
            if {$output_net ne "NULL"} {
                set output_name [string map {\\ {}} [$output_net getName]]
                lappend queue [list $output_net [expr {$level + 1}] $name]
            }
            puts $cell_file "$clock\t[expr {$level + 1}]\t$name\t[$master getName]\t$role\t$driver\t$net_name\t$output_name"
            incr cells
        }
    }
    puts "clock_tree_power: $clock has $cells tree cells, $sinks sinks, $others other loads and $nets nets"
}
close $cell_file
close $load_file
close $wire_file
puts "clock_tree_power: trace written to $trace_dir"
