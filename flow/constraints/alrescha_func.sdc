# Alrescha-HDR functional mode

source /opt/signoff/sdc.tcl

# Pixel period: 9.0909 ns (110 MHz), the base level's. The 115 and 120 MHz levels' own SDCs set alr_pix_period_ns to
# their period, as a number, while they read this file. The period is never taken from the environment: a
# PIX_PERIOD_NS there stops the read, so that a stray value cannot retime a level.
if {[info exists ::env(PIX_PERIOD_NS)]} {
    error "alrescha_func.sdc: PIX_PERIOD_NS=$::env(PIX_PERIOD_NS) is set in the environment, and a level's period is\
           its own SDC's: unset it, or read the SDC of the level that has that period"
}
set pix_period 9.0909
if {[info exists ::alr_pix_period_ns]} {
    set pix_period $::alr_pix_period_ns
}
set reg_period 41.666

# Pixel clock
# Setup uncertainty is 3% of the period, rounded up to the picosecond so that it never falls below it.
create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
set_clock_uncertainty -setup [expr {ceil(30.0 * $pix_period) / 1000.0}] [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# Register clock
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup [expr {ceil(30.0 * $reg_period) / 1000.0}] [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# Test controls
# The flow sets ALR_TEST_FREE to leave scan_mode and scan_en switching, so that shift paths and the reset
# bypass get their hold repair. Sign-off holds both at their functional value.
if {[info exists ::env(ALR_TEST_FREE)]} {
    set test_controls [get_ports {scan_mode scan_en}]
} else {
    # Functional mode runs with scan and the reset bypass off
    set_case_analysis 0 [get_ports scan_mode]
    # Functional mode never shifts
    set_case_analysis 0 [get_ports scan_en]
}

# Port electrical
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Pixel input, west edge
set pix_inputs [get_ports {pix_in_valid pix_in_sof pix_in_eof pix_in_sol pix_in_eol pix_in_data[*]}]
set pix_outside [at_mean_arrival clk_pix]
set_input_delay {*}$pix_outside -max [expr {0.50 * $pix_period}] $pix_inputs
set_input_delay {*}$pix_outside -min 0.0 $pix_inputs

# HDR output, east edge
set hdr_outputs [get_ports {hdr_out_valid hdr_out_sof hdr_out_eof hdr_out_sol hdr_out_eol hdr_out_data[*]}]
set_output_delay {*}$pix_outside -max [expr {0.40 * $pix_period}] $hdr_outputs
set_output_delay {*}$pix_outside -min 0.0 $hdr_outputs

# Pixel scan chains 0 to 6
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pix_outside -max [expr {0.50 * $pix_period}] $pix_scan_in
set_input_delay {*}$pix_outside -min 0.0 $pix_scan_in
set_output_delay {*}$pix_outside -max [expr {0.40 * $pix_period}] $pix_scan_out
set_output_delay {*}$pix_outside -min 0.0 $pix_scan_out

# Register port, south edge
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set reg_outside [at_mean_arrival clk_reg]
set_input_delay {*}$reg_outside -max [expr {0.45 * $reg_period}] $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max [expr {0.45 * $reg_period}] $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# Register scan chain 7
set_input_delay {*}$reg_outside -max [expr {0.45 * $reg_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max [expr {0.45 * $reg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]

# Free test controls in the flow
# Both are static through a capture cycle, so they are counted from clk_pix alone with the whole period. Their
# paths into clk_reg registers then fall under the crossing bound below.
if {[info exists test_controls]} {
    set_input_delay {*}$pix_outside -max 0.0 $test_controls
    set_input_delay {*}$pix_outside -min 0.0 $test_controls
}

# Crossings between clk_pix and clk_reg
# The clocks are asynchronous and every crossing goes through alr_sync or is data held under a synchronized
# request. The bound keeps held data ahead of the first receiving edge at 115 MHz.
set crossing_bound 8.0
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_reg]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_reg]
# Bound the register-to-pixel crossings alike
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_pix]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_pix]

# Asynchronous resets
# Both resets assert without a clock and are released through alr_reset_sync. The bound covers assertion
# across the die.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_pix_n rst_reg_n}]
# A reset pin has no edge to hold against
set_false_path -hold -from [get_ports {rst_pix_n rst_reg_n}]
