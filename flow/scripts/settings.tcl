# Alrescha-HDR flow settings

set flow_root [file normalize [file dirname [info script]]/../..]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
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
set target_utilization 0.53
set aspect_ratio 1.6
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

# Placement and repair
set place_density 0.62
set setup_margin 0.4
set hold_margin 0.03

# Load both corners' libraries
# The macro's Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, where its load tables end at 0.064 pF,
# and the resizer stops on it. The flow reads a run-time copy with the limit at the tables' end.
proc read_corners {} {
    global corner_libs flow_root
    set copy_dir $flow_root/build/flow/lib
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
