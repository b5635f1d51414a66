# Alrescha-HDR revision C flow settings

set flow_dir $flow_root/build/c/flow
set macro_master RM_IHPSG13_1P_1024x64_c2_bm_bist

# Libraries by corner
set corner_libs [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $platform_dir/lib/${macro_master}_slow_1p08V_125C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $platform_dir/lib/${macro_master}_fast_1p32V_m55C.lib]]

# Constraints
set func_sdc $flow_root/flow/constraints/alrescha_c_func.sdc

# Each macro's clock arrives no later than its read capture flops and at most 0.2 ns before the latest
set macro_capture_window {0.0 0.2}
# The tree aims at least 0.05 ns ahead on estimated wires: routed, one macro came out 0.04 ns behind its flops.
set macro_capture_target {0.05 0.2}

# Floorplan
# The core holds the first synthesis's cells and the three macros at 53%, with the die at 1.6 to 1.
set core_size {1917.12 1194.48}
set utilization_range {0.525 0.535}
set aspect_range {1.58 1.62}
set channel_height 200.0
# The calibration macro stands this far west of the core's east edge, which leaves the register block east of it.
set register_block_width 360.0

# Macro plan: the line-store row at the north edge with its pins south, the calibration macro at the south edge
# with its pins north
set macro_plan {
    u_line_store.u_ram0.u_macro {west north R0}
    u_line_store.u_ram1.u_macro {east north R0}
    u_calib.u_ram0.u_macro      {middle south MX}
}

# Places of the macro plan's columns and rows
proc macro_places {core_x0 core_y0 core_x1 core_y1 macro_width macro_height} {
    global west_gap spine_gap register_block_width
    set column_x [dict create \
        west [expr {$core_x0 + $west_gap}] \
        east [expr {$core_x0 + $west_gap + $macro_width + $spine_gap}] \
        middle [expr {$core_x1 - $register_block_width - $macro_width}]]
    set row_y [dict create \
        north [expr {$core_y1 - $macro_height}] \
        south $core_y0]
    return [list $column_x $row_y]
}

# Keep global placement out of the west gap and the spine beside the line-store row
proc gap_blockages {column_x row_y core_x0 core_y0 core_y1 macro_width macro_height} {
    set west_x1 [dict get $column_x west]
    set spine_x0 [expr {$west_x1 + $macro_width}]
    set spine_x1 [dict get $column_x east]
    set north_y0 [dict get $row_y north]
    return [list [list $core_x0 $north_y0 $west_x1 $core_y1] [list $spine_x0 $north_y0 $spine_x1 $core_y1]]
}

# Pin plan: register and test pins east of the calibration macro and its halo, pixel pins at the channel's height,
# HDR pins between the register block and the channel
proc pin_plan {column_x row_y core_x0 core_y0 core_x1 core_y1 macro_width macro_height} {
    global channel_height macro_halo
    set register_x0 [expr {[dict get $column_x middle] + $macro_width + $macro_halo}]
    set channel_y1 [dict get $row_y north]
    set channel_y0 [expr {$channel_y1 - $channel_height}]
    return [dict create register_x0 $register_x0 \
        pixel [list $channel_y0 $channel_y1] \
        hdr [list [expr {$core_y0 + $macro_height}] $channel_y0] \
        south [list [expr {$register_x0 + 5}] [expr {$core_x1 - 5}]]]
}

# Regions of the floorplan: the channel under the line-store row, west of the east strip, and the register block
# east of the calibration macro up to its top
proc floorplan_regions {block} {
    global channel_height
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    foreach name {u_line_store.u_ram1.u_macro u_calib.u_ram0.u_macro} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "floorplan_regions: no macro $name"
        }
        set box($name) [$inst getBBox]
    }
    set north_east $box(u_line_store.u_ram1.u_macro)
    set calib $box(u_calib.u_ram0.u_macro)
    set channel_y0 [expr {[$north_east yMin] - round($channel_height * $dbu)}]
    return [dict create \
        channel [list [$core xMin] $channel_y0 [$north_east xMax] [$north_east yMin]] \
        register_block [list [$calib xMax] [$core yMin] [$core xMax] [$calib yMax]]]
}

# Placement
# A 1024x64 read leaves about 0.2 ns at 115 MHz, so the read capture flops are fixed beside the macros' pins.
set place_read_capture 1

# Decoupling capacitance
# The heaviest edge asked for 1.109 nF on the first routed run and 1.214 nF once the line store had its copy gates,
# against 1.082 and 1.154 nF inserted. The flow lands about 1% under its target.
set decap_target_pf 1280.0

# Electrical fix
# Macro input nets with an edge over 80% of the macro's 0.5952 ns slew limit at the slow corner get a buffer beside
# the pins before the last antenna repair.
set fix_macro_slew_ns 0.476
