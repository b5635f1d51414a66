# Alrescha-HDR hand-off views

source [file dirname [info script]]/settings.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set view_sdc $func_sdc
if {[info exists ::env(VIEW_SDC)]} {
    set view_sdc $::env(VIEW_SDC)
}
file mkdir $view_dir

# Add the typical corner, which the flow itself does not use
dict set corner_libs typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                              $platform_dir/lib/${macro_master}_typ_1p20V_25C.lib]

# Load the routed design at one corner
# Each corner gets a session of its own. With both loaded, the fast model takes the slow clock-to-output.
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $::env(IN_DB)
set block_name [[ord::get_db_block] getName]
source $platform_dir/setRC.tcl

# Write the scan shift constraints from a session of their own
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) eq "shift"} {
    set ::clock_tree_built 1
    read_sdc $shift_sdc
    write_sdc -no_timestamp $view_dir/${block_name}_shift.sdc
    exit 0
}

# Read the functional constraints without their driving cells
# A timing model counts the clock port's driving cell into every arc, and the integrator adds its own.
rename set_driving_cell project_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $view_sdc
rename set_driving_cell {}
rename project_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Extract at the corner's end of the RC spread
# The flow's rules are nominal. The kit's minimum and maximum rule sets lie about 12% either side.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set rc_factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -res_factor $rc_factor -cc_factor $rc_factor -gndc_factor $rc_factor
write_spef $view_dir/${block_name}_$corner.spef
read_spef $view_dir/${block_name}_$corner.spef

# Report the corner's slack
puts [format "views: %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]

# The timing models carry the tree's insertion delay, so the hand-off SDC gives the ports no source latency.
# scripts/model_views.py writes the models from this session's netlist and parasitics.
set_clock_latency -source 0 [all_clocks]

# Write the corner-free views once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$block_name.lef
    write_def $view_dir/$block_name.def
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $view_dir/$block_name.v
    write_sdc -no_timestamp $view_dir/${block_name}_func.sdc

    # List the spare cells for metal-only changes: cell, place, cluster and region
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set regions [floorplan_regions $block]
    set uses [dict create]
    if {[info exists ::env(USED_SPARES)]} {
        set file [open $::env(USED_SPARES)]
        gets $file
        while {[gets $file line] >= 0} {
            if {![regexp {^([^,]+),[^,]+,[^,]+,[^,]+,"([^"]*)",} $line -> name use]} {
                error "views: unreadable line in $::env(USED_SPARES): $line"
            }
            dict set uses $name $use
        }
        close $file
    }
    set rows {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set role [expr {[string match *_tie* [$inst getName]] ? "tie" : "spare"}]
        set use ""
        if {[dict exists $uses [$inst getName]]} {
            set role used
            set use [dict get $uses [$inst getName]]
            dict unset uses [$inst getName]
        }
        lappend rows [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s,\"%s\"" [$inst getName] [[$inst getMaster] getName] $role \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient] $cluster \
            [region_of $regions $x $y] $use]
    }
    if {[dict size $uses]} {
        error "views: used spares not in the layout: [dict keys $uses]"
    }
    if {[llength $rows] == 0} {
        error "views: no spare cells in the layout"
    }
    set file [open $view_dir/${block_name}_spares.csv w]
    puts $file "# Spare cells of $block_name, written by flow/scripts/views.tcl from the routed database"
    puts $file "instance,cell,role,x_um,y_um,orientation,cluster,region,use"
    puts $file [join [lsort $rows] \n]
    close $file
}
