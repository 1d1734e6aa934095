# scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.23 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode
# test_mode is held high, so the root muxes pass scan_clk to every register and SRAM, the root
# gate is forced open and every reset is held inactive
set_case_analysis 1 [get_ports test_mode]
# scan_en is held high, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers, loads and limits
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the scan budgets count from the mean clock arrival at the registers, like the functional ones.
# Before the clock tree is built at_mean_arrival gives the plain clock
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# scan ports
set_input_delay {*}$scan_outside 10.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside 10.0 [get_ports {scan_out[*]}]

# functional ports
# every register runs on scan_clk in shift mode, so the functional ports are timed against it with
# the scan budget. Their values are neither used nor observed while the chains shift
set functional_inputs [get_ports -filter "direction == input" {iq_* rpt_ready ahb_* stop_req tune_ack}]
set functional_outputs [get_ports -filter "direction == output" {rpt_* ahb_* tune_* stop_ack}]
set_input_delay {*}$scan_outside 10.0 $functional_inputs
set_output_delay {*}$scan_outside 10.0 $functional_outputs
