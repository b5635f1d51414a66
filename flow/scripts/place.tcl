# Alrescha-HDR placement

source [file dirname [info script]]/settings.tcl

# Load the power grid database and both corners
read_db $::env(IN_DB)
read_corners
set ::env(ALR_TEST_FREE) 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# Place globally
global_placement -density $place_density -timing_driven -routability_driven
write_db [file rootname $::env(OUT_DB)]_global.odb

# Fix the macros' read capture flops beside their pins
if {$place_read_capture} {
    source [file dirname [info script]]/read_capture.tcl
    place_read_capture
}

# Stitch the scan chains by placement
source [file dirname [info script]]/scan_stitch.tcl

# Create the spare cells
source [file dirname [info script]]/spares.tcl
create_spares

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Repair setup with the margin that the 115 MHz ECO needs
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the new cells and check the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at both corners
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $::env(OUT_DB)
