# Alrescha-HDR floorplan

source [file dirname [info script]]/settings.tcl

# Load the synthesized design
read_db $::env(IN_DB)
read_corners
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Split tie fanout before the buffers go, then remove the buffers that ABC left
repair_tie_fanout [lindex [get_lib_pins sg13g2_tielo/L_LO] 0]
repair_tie_fanout [lindex [get_lib_pins sg13g2_tiehi/L_HI] 0]
remove_buffers

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2 (%d)" $cell_area $macro_area [llength $macros]]

# Take the core of the kept outline, on whole rows and sites
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
lassign $core_size core_width core_height
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 \
        || abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    error "floorplan: core $core_width x $core_height um is not on whole rows and sites"
}
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# Check that the macro plan fits the core
set macro_master_obj [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master_obj getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_obj getHeight] / double($dbu)}]
set east_strip [expr {$core_width - $west_gap - 2 * $macro_width - $spine_gap}]
set macro_rows [lsort -unique [lmap entry [dict values $macro_plan] {lindex $entry 1}]]
set main_band [expr {$core_height - [llength $macro_rows] * $macro_height - $channel_height}]
if {$east_strip < 100.0 || $main_band < 100.0} {
    error [format "floorplan: east strip %.1f um and main band %.1f um leave no room for the register block and main band" $east_strip $main_band]
}

# Create the outline
set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite
set core [$block getCoreArea]
if {[$core xMin] != round($core_x0 * $dbu) || [$core yMin] != round($core_y0 * $dbu) ||
    [$core xMax] != round($core_x1 * $dbu) || [$core yMax] != round($core_y1 * $dbu)} {
    error "floorplan: the core was snapped off the planned outline"
}

# Create tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Place the macros by the plan
lassign [macro_places $core_x0 $core_y0 $core_x1 $core_y1 $macro_width $macro_height] column_x row_y
foreach inst $macros {
    set name [$inst getName]
    if {![dict exists $macro_plan $name]} {
        error "floorplan: macro $name is not in the plan"
    }
    lassign [dict get $macro_plan $name] column row orientation
    place_macro -macro_name $name -orientation $orientation \
        -location [list [dict get $column_x $column] [dict get $row_y $row]]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-28s %s at %.2f %.2f" $name $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
if {[llength $macros] != [dict size $macro_plan]} {
    error "floorplan: [llength $macros] macros found, the plan has [dict size $macro_plan]"
}

# Cut the rows under the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep cells off the macros' pin edges
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set y1 [expr {[$box yMin] / double($dbu)}]
        set y0 [expr {$y1 - $pin_edge_keepout}]
    } else {
        set y0 [expr {[$box yMax] / double($dbu)}]
        set y1 [expr {$y0 + $pin_edge_keepout}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

# Keep the west gap and the spine free for the clock trunk and the buses into the channel.
# Soft blockages let the legalizer and repair put buffers there, but global placement puts no logic there.
foreach box [gap_blockages $column_x $row_y $core_x0 $core_y0 $core_y1 $macro_width $macro_height] {
    create_blockage -soft -region $box
}

# Place the clock and reset pins
proc on_track {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}
set pix_clock_y [on_track [expr {$core_y0 + 1.26}] 0.42]
place_pin -pin_name clk_pix -layer $pin_hor_layer -pin_size {0.8 0.3} -location [list 0 $pix_clock_y] -force_to_die_boundary
place_pin -pin_name rst_pix_n -layer $pin_hor_layer -pin_size {0.8 0.3} -location [list 0 [expr {$pix_clock_y + 2.52}]] -force_to_die_boundary
set pins [pin_plan $column_x $row_y $core_x0 $core_y0 $core_x1 $core_y1 $macro_width $macro_height]
set register_x0 [dict get $pins register_x0]
set register_clock_x [on_track [expr {($register_x0 + $core_x1) / 2}] 0.48]
place_pin -pin_name clk_reg -layer $pin_ver_layer -pin_size {0.3 0.8} -location [list $register_clock_x 0] -force_to_die_boundary
place_pin -pin_name rst_reg_n -layer $pin_ver_layer -pin_size {0.3 0.8} -location [list [expr {$register_clock_x + 2.88}] 0] -force_to_die_boundary

# Place the interface pins on their edges
set pixel_pins [lmap port [get_ports pix_in_*] {get_name $port}]
set hdr_pins [lmap port [get_ports hdr_out_*] {get_name $port}]
set south_pins [lmap port [get_ports {reg_* scan_*}] {get_name $port}]
set_io_pin_constraint -pin_names $pixel_pins -region [format "left:%.2f-%.2f" {*}[dict get $pins pixel]]
set_io_pin_constraint -pin_names $hdr_pins -region [format "right:%.2f-%.2f" {*}[dict get $pins hdr]]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.2f-%.2f" {*}[dict get $pins south]]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

# Report the floorplan
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.1f%% over the core, outline %.3f to 1" [expr {100 * $utilization}] [expr {$die_width / $die_height}]]
if {[llength $utilization_range] == 2} {
    lassign $utilization_range low high
    if {$utilization < $low || $utilization > $high} {
        error [format "floorplan: utilization %.2f%% is outside %.1f%% to %.1f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
    }
}
if {[llength $aspect_range] == 2} {
    lassign $aspect_range low high
    set aspect [expr {$die_width / $die_height}]
    if {$aspect < $low || $aspect > $high} {
        error [format "floorplan: outline %.3f to 1 is outside %.2f to %.2f" $aspect $low $high]
    }
}
puts [format "floorplan: die area %.0f um2" [expr {$die_width * $die_height}]]

write_db $::env(OUT_DB)
