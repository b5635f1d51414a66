# Alrescha-HDR flow settings

set flow_root [file normalize [file dirname [info script]]/../..]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Level: base (revision B, whose settings follow) or c (revision C, from settings_c.tcl at the end)
set flow_level base
if {[info exists ::env(ALR_LEVEL)]} {
    set flow_level $::env(ALR_LEVEL)
}
if {$flow_level ni {base c}} {
    error "settings: unknown level ALR_LEVEL=$flow_level"
}
set flow_dir $flow_root/build/flow
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist

# Libraries by corner
# The macro has a -55 C view only, the nearest to the cells' -40 C corner.
set corner_libs [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $platform_dir/lib/${macro_master}_slow_1p08V_125C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $platform_dir/lib/${macro_master}_fast_1p32V_m55C.lib]]

# Constraints
set func_sdc $flow_root/flow/constraints/alrescha_func.sdc
set shift_sdc $flow_root/flow/constraints/alrescha_shift.sdc

# Floorplan
# The core of revision A, sized for 53% utilization of its netlist, stays: revision B keeps the outline, pins and
# macros, and its smaller netlist starts at about 52%.
set core_size {2007.84 1254.96}
# Ranges that the floorplan must meet, none for the kept outline
set utilization_range {}
set aspect_range {}
set die_margin_y 11.34
set die_margin_x 18.24
set west_gap 50.0
set spine_gap 50.0
set channel_height 200.0
# Rows stop 4 um from the macros: at 2 um the p-well between a macro's n-well and a cell's broke NW.b1 (1.8 um).
set macro_halo 4.0
set pin_edge_keepout 8.0

# Macro plan: column, row and orientation of each instance. R0 has the pins on the south edge, MX on the north.
set macro_plan {
    u_line_store.u_ram0.u_macro {west north R0}
    u_line_store.u_ram1.u_macro {east north R0}
    u_line_store.u_ram2.u_macro {west inner MX}
    u_line_store.u_ram3.u_macro {east inner MX}
    u_calib.u_ram0.u_macro      {west south MX}
    u_calib.u_ram1.u_macro      {east south MX}
}

# Window of each macro's clock ahead of its read capture flops, and the flow's aim inside it, none on this level
set macro_capture_window {}
set macro_capture_target {}

# Pins
set pin_hor_layer Metal3
set pin_ver_layer Metal2

# Scan chains by clock domain, with their scan_in and scan_out bits
set scan_chains {clk_pix {0 1 2 3 4 5 6} clk_reg {7}}
set scan_band 15.12

# Routing
set signal_layers {Metal2 Metal5}
set supply_layers {Metal1 Metal5 TopMetal1}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Edge at which the electrical fix buffers a macro input net beside its pins, none here
set fix_macro_slew_ns ""

# Placement and repair
# The macros' read capture flops are left to the placer.
set place_read_capture 0
set place_density 0.62
set setup_margin 0.4
set hold_margin 0.03

# Fill and decoupling capacitance
# Plain fill takes the sites that decap and repair leave. The capacitance of each decap cell is an estimate from an
# AC analysis of the kit's transistor netlist at the typical corner (specification, Decoupling capacitance).
set fill_masters {sg13g2_fill_1 sg13g2_fill_2}
set decap_cells {sg13g2_decap_8 35.5 sg13g2_decap_4 17.9}
# The block needs at least revision A's 1.061 nF between VDD and VSS, since a gated revision's heaviest edge draws
# about what revision A's every edge did. The flow asks for 1.09 nF, since whole cells in the gaps fall about 2%
# short of each tile's share. Decap is spread over tiles in proportion to the current that the power analysis
# gives each tile's cells, and takes at most 70% of a free gap, leaving at least 12 sites of it free in one piece.
set decap_needed_pf 1061.0
set decap_target_pf 1090.0
set decap_tile 60.0
set decap_free_share 0.7
set decap_keep_sites 12

# Spare cells
# 40 clusters of ten cells, about 1% of the standard cells, shared out over the main band, the channel and the
# register block in proportion to the logic placed in each (specification, Spare cells). The spare flop is clocked
# by its region's clock and its reset is tied off.
set spare_clusters 40
set spare_mix {sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_mux2_2 1 sg13g2_buf_4 2 sg13g2_dfrbpq_1 1}
set spare_tie_loads 8
# Register block: the east strip from the core's south edge up to twice the macro height
set register_block_rows 2

# Remove the plain fill, and keep decap
# remove_fillers takes out every cell of class CORE SPACER, which includes the decap cells.
proc remove_fill {} {
    global fill_masters
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $fill_masters} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# Load both corners' libraries
# The macro's Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, where its load tables end at 0.064 pF,
# and the resizer stops on it. The flow reads a run-time copy with the limit at the tables' end.
proc read_corners {} {
    global corner_libs
    global flow_dir
    set copy_dir $flow_dir/lib
    file mkdir $copy_dir
    define_corners {*}[dict keys $corner_libs]
    dict for {corner libs} $corner_libs {
        foreach lib $libs {
            if {[string match *RM_IHPSG13_* [file tail $lib]]} {
                set file [open $lib]
                set text [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : 0.064}} [read $file]]
                close $file
                set lib $copy_dir/[file tail $lib]
                set file [open $lib w]
                puts -nonewline $file $text
                close $file
            }
            read_liberty -corner $corner $lib
        }
    }
}

# Places of the macro plan's columns and rows
# Columns: west after the west gap, east after the spine. Rows: north at the core's top, inner one channel below
# it, south at the core's bottom.
proc macro_places {core_x0 core_y0 core_x1 core_y1 macro_width macro_height} {
    global west_gap spine_gap channel_height
    set column_x [dict create \
        west [expr {$core_x0 + $west_gap}] \
        east [expr {$core_x0 + $west_gap + $macro_width + $spine_gap}]]
    set row_y [dict create \
        north [expr {$core_y1 - $macro_height}] \
        inner [expr {$core_y1 - 2 * $macro_height - $channel_height}] \
        south $core_y0]
    return [list $column_x $row_y]
}

# Soft blockages that keep global placement out of the west gap and the spine beside each macro row
proc gap_blockages {column_x row_y core_x0 core_y0 core_y1 macro_width macro_height} {
    set west_x1 [dict get $column_x west]
    set spine_x0 [expr {$west_x1 + $macro_width}]
    set spine_x1 [dict get $column_x east]
    set sandwich_y0 [dict get $row_y inner]
    set calib_y1 [expr {$core_y0 + $macro_height}]
    set boxes {}
    foreach {x0 x1} [list $core_x0 $west_x1 $spine_x0 $spine_x1] {
        lappend boxes [list $x0 $sandwich_y0 $x1 $core_y1] [list $x0 $core_y0 $x1 $calib_y1]
    }
    return $boxes
}

# Pin plan: the register block's west edge, and the ranges of the pixel, HDR and south pins
proc pin_plan {column_x row_y core_x0 core_y0 core_x1 core_y1 macro_width macro_height} {
    set register_x0 [expr {[dict get $column_x east] + $macro_width}]
    set channel_y0 [expr {[dict get $row_y inner] + $macro_height}]
    set channel_y1 [dict get $row_y north]
    set calib_y1 [expr {$core_y0 + $macro_height}]
    return [dict create register_x0 $register_x0 \
        pixel [list $channel_y0 $channel_y1] \
        hdr [list $calib_y1 [dict get $row_y inner]] \
        south [list [expr {$register_x0 + 5}] [expr {$core_x1 - 5}]]]
}

# Regions of the floorplan, from the macros' places: main band, channel and register block
# The channel lies between the line-store rows, west of the east strip. The register block is the east strip from
# the core's south edge up to register_block_rows macro heights. The main band is every other part of the core
# that no macro covers.
proc floorplan_regions {block} {
    global register_block_rows
    set core [$block getCoreArea]
    foreach name {u_line_store.u_ram0.u_macro u_line_store.u_ram1.u_macro u_line_store.u_ram2.u_macro} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "floorplan_regions: no macro $name"
        }
        set box($name) [$inst getBBox]
    }
    set north $box(u_line_store.u_ram0.u_macro)
    set north_east $box(u_line_store.u_ram1.u_macro)
    set inner $box(u_line_store.u_ram2.u_macro)
    set register_x0 [$north_east xMax]
    set register_y1 [expr {[$core yMin] + $register_block_rows * [$north getDY]}]
    return [dict create \
        channel [list [$core xMin] [$inner yMax] $register_x0 [$north yMin]] \
        register_block [list $register_x0 [$core yMin] [$core xMax] $register_y1]]
}

# The region of a point: channel, register_block or main_band
proc region_of {regions x y} {
    dict for {name box} $regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return main_band
}

# Revision C's settings replace those above
if {$flow_level eq "c"} {
    source [file join [file dirname [info script]] settings_c.tcl]
}
