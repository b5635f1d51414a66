# Alrescha-HDR scan shift mode

source /opt/signoff/sdc.tcl

# The test clock controller drives the 25 MHz shift clock into both clock pins.
set pix_period 40.0
set reg_period 40.0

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
# Shift mode runs with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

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

# Crossings between clk_pix and clk_reg
# The clocks are asynchronous and every crossing goes through alr_sync or is data held under a synchronized
# request. The functional bound is kept in shift mode too.
set crossing_bound 8.0
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_reg]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_reg]
# Bound the register-to-pixel crossings alike
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_pix]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_pix]

# Resets
# With the synchronizers bypassed, the tester drives both reset pins straight to their flops and changes them only
# between shift sequences, so they are timed as tester inputs of their own clocks.
set_input_delay {*}$pix_outside -max [expr {0.50 * $pix_period}] [get_ports rst_pix_n]
set_input_delay {*}$pix_outside -min 0.0 [get_ports rst_pix_n]
set_input_delay {*}$reg_outside -max [expr {0.45 * $reg_period}] [get_ports rst_reg_n]
set_input_delay {*}$reg_outside -min 0.0 [get_ports rst_reg_n]
