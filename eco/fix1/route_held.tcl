# Metal-only ECO routing with held wires

foreach name {IN_DB NETS_FILE OUT_DB OUT_DEF WORK_DIR THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "route_held: environment variable $name is not set"
    }
}
set script_dir [file dirname [file normalize [info script]]]
file delete $::env(OUT_DB) $::env(OUT_DEF)
set work_dir [file normalize $::env(WORK_DIR)]
file mkdir $work_dir
set_thread_count $::env(THREADS)
set start [clock milliseconds]

proc elapsed {} {
    return [format "%.1f s" [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

# Read a DEF's net statements, and the rest of the file as one text
proc read_def_nets {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set nets [dict create]
    set other {}
    set inside 0
    set name ""
    foreach line $lines {
        if {!$inside} {
            lappend other $line
            if {[string match "NETS *" $line]} {
                set inside 1
            }
            continue
        }
        if {[string match "END NETS" $line]} {
            set inside 0
            lappend other $line
            continue
        }
        if {[regexp {^    - (\S+)} $line -> name]} {
            if {[dict exists $nets $name]} {
                error "route_held: net $name appears twice in $path"
            }
            dict set nets $name [list $line]
        } elseif {$name eq ""} {
            error "route_held: unparsed line in the NETS section of $path: $line"
        } else {
            dict lappend nets $name $line
        }
    }
    return [list $nets [join $other \n]]
}

# The routing of a net statement, from its ROUTED keyword on
proc routing_text {statement} {
    set text [join $statement \n]
    set index [string first "+ ROUTED" $text]
    return [expr {$index < 0 ? "" : [string range $text $index end]}]
}

# Find a net from a name as the change lists it
# A Verilog escaped name (\tab_addr[1]) is stored without the backslash and with escaped brackets.
proc find_net {block name} {
    set candidates [list $name [string map {[ \\[ ] \\]} $name]]
    if {[string index $name 0] eq "\\"} {
        set bare [string trimright [string range $name 1 end]]
        lappend candidates $bare [string map {[ \\[ ] \\]} $bare]
    }
    foreach candidate $candidates {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "route_held: net $name not found"
}

# A clock net is named by the tree builder or reaches a clock pin
proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK A_CLK GCLK}} {
            return 1
        }
    }
    return 0
}

# Length of a wire by layer from its splice record, in database units
proc layer_lengths {records} {
    set lengths [dict create]
    set previous {}
    foreach record $records {
        switch -- [lindex $record 0] {
            path - junction - short - vwire {
                set previous {}
            }
            point - point_ext {
                lassign $record kind id x y
                if {$previous ne ""} {
                    lassign $previous layer x0 y0
                    dict incr lengths $layer [expr {abs($x - $x0) + abs($y - $y0)}]
                }
                set previous [list $layer $x $y]
            }
        }
        if {[lindex $record 0] in {path junction short vwire}} {
            set layer [lindex $record end-1]
        } elseif {[lindex $record 0] in {tech_via via}} {
            set previous {}
        }
    }
    return $lengths
}

# Load the patched database
read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Read the changed nets
set file [open $::env(NETS_FILE)]
set changed {}
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set net [find_net $block $line]
    if {[$net isSpecial]} {
        error "route_held: net [$net getName] is a special net"
    }
    if {[is_clock_net $net]} {
        puts "route_held: warning: changed net [$net getName] is a clock net"
    }
    lappend changed [$net getName]
}
close $file
set changed [lsort -unique $changed]
if {$changed eq ""} {
    error "route_held: $::env(NETS_FILE) lists no net"
}
puts "route_held: [llength $changed] changed nets"
foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    puts [format "route_held:   %-40s %d pins%s" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] \
        [expr {$wire eq "NULL" ? "" : ", old wire is replaced"}]]
}

# Stop on a net that lost its wire but is not listed, since it would be held open
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getName] in $changed} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        error "route_held: net [$net getName] has pins and no wire, and is not listed in $::env(NETS_FILE)"
    }
}

# Write the patched design for the routing session and for the comparison
set patched_def $work_dir/patched.def
write_def $patched_def
lassign [read_def_nets $patched_def] patched_nets patched_other
puts "route_held: patched DEF written ([elapsed])"

# Route in a scratch session, and free neighbours while violations remain
# Each round frees the signal nets that the router's violations name, never a clock net.
set freed {}
set free_file $work_dir/free.txt
set nets_file $work_dir/nets.txt
set file [open $nets_file w]
puts $file [join $changed \n]
close $file
for {set round 1} {1} {incr round} {
    set file [open $free_file w]
    puts $file [join $freed \n]
    close $file
    set round_dir $work_dir/round$round
    file mkdir $round_dir
    set ::env(SCRATCH_DEF) $patched_def
    set ::env(NETS_FILE) $nets_file
    set ::env(FREE_FILE) $free_file
    set ::env(WORK_DIR) $round_dir
    set ::env(ROUTE_ITERATIONS) 6
    puts "route_held: round $round, [llength $freed] freed nets, log $round_dir/scratch.log"
    if {[catch {exec openroad -no_init -no_splash -threads $::env(THREADS) -exit \
                    $script_dir/route_held_scratch.tcl > $round_dir/scratch.log 2>@1} message]} {
        puts [exec tail -20 $round_dir/scratch.log]
        error "route_held: routing session failed: $message"
    }
    foreach line [split [exec grep -E {^scratch:|DRT-0199|ERROR} $round_dir/scratch.log] \n] {
        puts "route_held:   $line"
    }
    set file [open $round_dir/scratch_status.txt]
    set violations [dict get [read $file] violations]
    close $file
    if {$violations == 0} {
        break
    }

    # Free the held signal nets named in the violations
    set file [open $round_dir/route_drc.rpt]
    set report [read $file]
    close $file
    set named [lsort -unique [regexp -all -inline {net:\S+} $report]]
    set added {}
    foreach item $named {
        set name [string range $item 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL" || $name in $changed || $name in $freed || [$net isSpecial] || [is_clock_net $net]} {
            continue
        }
        lappend added $name
    }
    if {$added eq "" || $round == 3} {
        error "route_held: $violations violations remain after round $round, and no further net may be freed"
    }
    puts "route_held: freeing [join $added {, }]"
    lappend freed {*}$added
}
set routed [concat $changed $freed]
set routes_file $round_dir/routes.txt
set scratch_def $round_dir/scratch.def
puts "route_held: routed with $violations violations ([elapsed])"

# Read the routes
set file [open $routes_file]
set records [dict create]
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    if {[lindex $line 0] eq "net"} {
        set name [lindex $line 1]
        dict set records $name {}
    } else {
        dict lappend records $name $line
    }
}
close $file
# A net left with one pin (a tie cell whose loads all moved) needs no wire
set wired {}
foreach name $routed {
    if {![dict exists $records $name] || [dict get $records $name] eq ""} {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            puts "route_held: $name has one pin and stays without a wire"
            continue
        }
        error "route_held: the routing session gave net $name no wire"
    }
    lappend wired $name
}
set routed $wired

# Splice the routes into the patched database
# Junction ids restart in the new wire, so branches are mapped through the ids that each point gets.
foreach name $routed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junction [dict create]
    set list [dict get $records $name]
    for {set i 0} {$i < [llength $list]} {incr i} {
        set record [lindex $list $i]
        set next [lindex $list [expr {$i + 1}]]
        set rule {}
        if {[lindex $next 0] eq "rule"} {
            set ndr [$block findNonDefaultRule [lindex $next 1]]
            if {$ndr eq "NULL"} {
                error "route_held: net $name uses rule [lindex $next 1], which the database lacks"
            }
            set rule [list [$ndr getLayerRule [$tech findLayer [lindex $record end-1]]]]
        }
        switch -- [lindex $record 0] {
            path {
                $encoder newPath [$tech findLayer [lindex $record 1]] [lindex $record 2] {*}$rule
            }
            junction {
                $encoder newPath [dict get $junction [lindex $record 1]] [lindex $record 3] {*}$rule
            }
            short {
                $encoder newPathShort [dict get $junction [lindex $record 1]] [$tech findLayer [lindex $record 2]] [lindex $record 3] {*}$rule
            }
            vwire {
                $encoder newPathVirtualWire [dict get $junction [lindex $record 1]] [$tech findLayer [lindex $record 2]] [lindex $record 3] {*}$rule
            }
            point {
                dict set junction [lindex $record 1] [$encoder addPoint [lindex $record 2] [lindex $record 3]]
            }
            point_ext {
                dict set junction [lindex $record 1] [$encoder addPoint {*}[lrange $record 2 4]]
            }
            tech_via {
                set via [$tech findVia [lindex $record 2]]
                if {$via eq "NULL"} {
                    error "route_held: via [lindex $record 2] of net $name is not in the technology"
                }
                dict set junction [lindex $record 1] [$encoder addTechVia $via]
            }
            via {
                set via [$block findVia [lindex $record 2]]
                if {$via eq "NULL"} {
                    error "route_held: generated via [lindex $record 2] of net $name is not in the database"
                }
                dict set junction [lindex $record 1] [$encoder addVia $via]
            }
            rect {
                $encoder addRect {*}[lrange $record 1 4]
            }
            rule {
            }
            default {
                error "route_held: unknown route record $record"
            }
        }
    }
    $encoder end
}
puts "route_held: [llength $routed] wires spliced ([elapsed])"

# Check the antenna rules on the result
set antenna_report $work_dir/antennas.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
puts "route_held: check_antennas reports $antenna_nets violating nets"
if {$antenna_nets != 0} {
    error "route_held: antenna violations, see $antenna_report"
}

# Compare the result with the patched design and with the routing session
# Every held net must keep its statement exactly, and each routed net must carry the routing session's wire.
set result_def $work_dir/result.def
write_def $result_def
lassign [read_def_nets $result_def] result_nets result_other
if {$result_other ne $patched_other} {
    error "route_held: the result differs from the patched design outside the NETS section"
}
if {[lsort [dict keys $result_nets]] ne [lsort [dict keys $patched_nets]]} {
    error "route_held: the result and the patched design have different nets"
}
set held 0
dict for {name statement} $patched_nets {
    if {$name in $routed} {
        continue
    }
    if {[dict get $result_nets $name] ne $statement} {
        error "route_held: held net $name changed"
    }
    incr held
}
lassign [read_def_nets $scratch_def] scratch_nets
foreach name $routed {
    set result_routing [routing_text [dict get $result_nets $name]]
    if {$result_routing eq "" || $result_routing ne [routing_text [dict get $scratch_nets $name]]} {
        error "route_held: the spliced wire of $name differs from the routing session's"
    }
}
puts "route_held: $held held nets unchanged, [llength $routed] routed nets equal the routing session's"

# Write the result
write_db $::env(OUT_DB)
file copy -force $result_def $::env(OUT_DEF)
file mtime $::env(OUT_DEF) [clock seconds]
puts "route_held: $::env(OUT_DB) and $::env(OUT_DEF) written ([elapsed])"

# Report the routed and freed nets with their lengths
set report_file $work_dir/route_held.rpt
set file [open $report_file w]
puts $file [format "%-8s %-40s %10s  %s" kind net length_um by_layer_um]
foreach name $routed {
    set kind [expr {$name in $changed ? "changed" : "freed"}]
    set lengths [layer_lengths [dict get $records $name]]
    set total 0
    set layers {}
    foreach layer [lsort [dict keys $lengths]] {
        set length [dict get $lengths $layer]
        incr total $length
        lappend layers [format "%s %.2f" $layer [expr {double($length) / $dbu}]]
    }
    set line [format "%-8s %-40s %10.2f  %s" $kind $name [expr {double($total) / $dbu}] [join $layers ", "]]
    puts $file $line
    puts "route_held: $line"
}
puts $file "violations $violations"
puts $file "antenna_nets $antenna_nets"
puts $file "held_nets $held"
close $file
puts "route_held: done in [elapsed], report $report_file"
