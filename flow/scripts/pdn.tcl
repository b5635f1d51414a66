# Alrescha-HDR power grid

source [file dirname [info script]]/settings.tcl

# Load the scan netlist
read_db $::env(IN_DB)

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the west gap and the spine from the macros of the north row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y1 [[$block getCoreArea] yMax]
set west_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == $core_y1} {
        lappend west_edges [expr {[[$inst getBBox] xMin] / double($dbu)}]
    }
}
set west_edges [lsort -real -unique $west_edges]
set gap_center [expr {($core_x0 + [lindex $west_edges 0]) / 2}]
set spine_center [expr {[lindex $west_edges 1] - $spine_gap / 2}]

# Set the strap pitch near 75.6 um so that a strap pair stands in the middle of the west gap and of the spine.
# Rails cut by the macros there have no other strap to reach.
set strap_width 4.0
set strap_spacing 4.0
set strap_steps [expr {round(($spine_center - $gap_center) / 75.6)}]
set strap_pitch [expr {round(($spine_center - $gap_center) / $strap_steps * 100) / 100.0}]
set strap_offset [expr {$gap_center - $core_x0 - $strap_width - $strap_spacing / 2}]
puts [format "pdn: TopMetal1 straps at a pitch of %.2f um from %.2f um" $strap_pitch $strap_offset]

# Build the cell grid: Metal1 rails under TopMetal1 straps, which carry the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the macros' upright Metal4 supply pins with Metal5 straps.
# The pitch puts at least two pairs over the 38.8 um strip where VDD! stands.
define_pdn_grid -name macro -macro -cells $macro_master -grid_over_boundary
add_pdn_stripe -grid macro -layer Metal5 -width 2.0 -pitch 15.0 -offset 3.0
add_pdn_connect -grid macro -layers {Metal4 Metal5}
add_pdn_connect -grid macro -layers {Metal5 TopMetal1}

pdngen

write_db $::env(OUT_DB)
