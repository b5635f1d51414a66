#!/usr/bin/env tclsh
# Synthesized cell count

if {[llength $argv] != 2} {
    puts stderr "usage: count_cells.tcl SYNTH_STAT OUTPUT"
    exit 2
}
lassign $argv stat_path output_path

# Read the cell table of the statistics report
set file [open $stat_path]
set counts [dict create]
while {[gets $file line] >= 0} {
    if {[regexp {^\s+(\d+)\s+\S+\s+((?:sg13g2|RM_IHPSG13)_\S+)\s*$} $line -> count cell]} {
        dict set counts $cell $count
    }
}
close $file
if {[dict size $counts] == 0} {
    puts stderr "count_cells: no cell table in $stat_path"
    exit 1
}

# Sort cells into buffers, ties, macros and logic
set totals [dict create buffers 0 ties 0 macros 0 logic 0]
dict for {cell count} $counts {
    if {[string match sg13g2_buf_* $cell]} {
        dict incr totals buffers $count
    } elseif {[string match sg13g2_tie* $cell]} {
        dict incr totals ties $count
    } elseif {[string match RM_IHPSG13_* $cell]} {
        dict incr totals macros $count
    } else {
        dict incr totals logic $count
    }
}

# Write the counts
set out [open $output_path w]
puts $out "cells_without_buffers_and_ties [dict get $totals logic]"
puts $out "buffers [dict get $totals buffers]"
puts $out "ties [dict get $totals ties]"
puts $out "macros [dict get $totals macros]"
close $out
puts "count_cells: [dict get $totals logic] cells without buffers and ties, [dict get $totals buffers] buffers, [dict get $totals ties] ties, [dict get $totals macros] macros"
