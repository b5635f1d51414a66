# Timing ECO round 6: sizing at 120 MHz

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extract.tcl
set eco_func_sdc $flow_root/flow/constraints/alrescha_eco120_func.sdc

# Load round 5's layout with its own extracted parasitics
eco_extract $::env(IN_DB) $::env(REPORT_DIR)/parasitics
eco_load $::env(IN_DB) $::env(REPORT_DIR)/parasitics
eco_report start
eco_snapshot
eco_freeze
eco_start_routing

# Size the cells of the paths within the margin
# The buffer removal move crashes on this layout (signal 11 in rsz::Resizer::stitchTrees, from
# estimateSlewsAfterBufferRemoval), so the round only resizes and swaps pins.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 200 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05
eco_report repaired

eco_finish $::env(OUT_DB) $::env(REPORT_DIR)
