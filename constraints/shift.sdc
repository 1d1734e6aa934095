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

# An output of the sample or fabric branch counts from a register of its own branch. The timer
# credits only the clock path that the reference shares with the launch, so across the root muxes
# the hand-off SDC, which takes the mean of early and late, was 0.11 ns off on scan_out[14].
proc branch_outside { pattern } {
    global scan_outside
    if { ![info exists ::clock_tree_built] || !$::clock_tree_built } {
        return $scan_outside
    }
    set names [lsort [lmap pin [get_pins -quiet $pattern] { get_full_name $pin }]]
    if { [llength $names] == 0 } {
        error "no register clock pin $pattern for a scan port budget"
    }
    return [list -clock scan_clk -reference_pin [get_pins [lindex $names 0]]]
}
set sample_outside [branch_outside {u_capture.sample_i*/CLK}]
set fabric_outside [branch_outside {u_ahb_slave.core_wdata*/CLK}]

# scan ports; chain 14 is the sample domain's, chain 15 the fabric domain's
set_input_delay {*}$scan_outside 10.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$sample_outside 10.0 [get_ports {scan_out[14]}]
set_output_delay {*}$fabric_outside 10.0 [get_ports {scan_out[15]}]

# functional ports
# every register runs on scan_clk in shift mode, so the functional ports are timed against it with
# the scan budget. Their values are neither used nor observed while the chains shift
set functional_inputs [get_ports -filter "direction == input" {iq_* rpt_ready ahb_* stop_req tune_ack}]
set functional_outputs [get_ports -filter "direction == output" {rpt_* tune_* stop_ack}]
set_input_delay {*}$scan_outside 10.0 $functional_inputs
set_output_delay {*}$scan_outside 10.0 $functional_outputs
set_output_delay {*}$fabric_outside 10.0 [get_ports -filter "direction == output" {ahb_*}]
