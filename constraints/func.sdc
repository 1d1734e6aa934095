# core clock
# The period is core_period where a timing session sets that Tcl variable before reading this
# file, so that one layout can be timed at another core clock (7.8125 ns for 128 MHz) from these
# constraints rather than from a copy. Synthesis, layout and the sign-off set nothing and time
# 6.25 ns. It is not read from the environment, so no shell setting can move the sign-off's clock
if { ![info exists core_period] } {
    set core_period 6.25
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# sample clock
create_clock -name smp_clk -period 32.552 [get_ports smp_clk]
set_clock_uncertainty -setup 0.9 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# fabric clock
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# functional mode
# test_mode is held low in normal operation, so the root muxes pass the functional clocks and
# the reset synchronizers see their ports
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low outside shift, so every scan flop takes its functional data input
set_case_analysis 0 [get_ports scan_en]

# drivers, loads and limits
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the report and AHB budgets count from the mean clock arrival at the block's registers. Before
# the clock tree is built at_mean_arrival gives the plain clock
source /opt/signoff/sdc.tcl

# two-cycle reads of the 512-word SRAMs
# at the slow corner the 512-word macros give read data up to 6.86 ns after their clock, more than
# one core cycle. Their wrappers load the read register on the second edge after the address and
# assert that the port stays idle in between, so each path from the macro's clock pin to its read
# register has two cycles for setup, and hold is checked at the launching edge
set capture_macros [get_pins {u_cap_mem*.u_macro/B_CLK}]
set capture_reads [get_cells {u_cap_mem*.b_rdata*}]
set_multicycle_path -setup 2 -from $capture_macros -to $capture_reads
set_multicycle_path -hold 1 -from $capture_macros -to $capture_reads
# the same for the peak memories
set peak_macros [get_pins {u_peak_merge.u_peak_mem*.u_macro/A_CLK}]
set peak_reads [get_cells {u_peak_merge.u_peak_mem*.rdata*}]
set_multicycle_path -setup 2 -from $peak_macros -to $peak_reads
set_multicycle_path -hold 1 -from $peak_macros -to $peak_reads
# the same for the hypothesis memory
set hypothesis_macro [get_pins {u_search_control.u_hyp_mem.u_macro/A_CLK}]
set hypothesis_reads [get_cells {u_search_control.u_hyp_mem.rdata*}]
set_multicycle_path -setup 2 -from $hypothesis_macro -to $hypothesis_reads
set_multicycle_path -hold 1 -from $hypothesis_macro -to $hypothesis_reads

# sample input
set iq_inputs [get_ports {iq_i[*] iq_q[*] iq_valid iq_slot}]
set_input_delay -clock smp_clk -max 14.6 $iq_inputs
set_input_delay -clock smp_clk -min 1.0 $iq_inputs

# report bus
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3.5 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core_outside -max 3.5 [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_data[*] rpt_valid}]

# AHB-Lite slave
set fab_outside [at_mean_arrival fab_clk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fab_outside -max 10.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# asynchronous inputs
set async_inputs [get_ports {core_rst_n smp_rst_n fab_rst_n stop_req tune_ack}]
# the resets, stop_req and tune_ack change at any time and reach only synchronizers, so
# their wire is bounded to one core cycle instead of a clocked budget
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
# hold has no meaning for an input that no clock launches
set_false_path -hold -from $async_inputs

# outputs read asynchronously
set async_outputs [get_ports {tune_req tune_beam[*] tune_freq[*] stop_ack}]
# the receiver and the clock unit synchronize tune_req and stop_ack, and read tune_beam and
# tune_freq while tune_req is high. A bound of one core cycle from the core registers keeps the
# spread between these pins well inside the receiver's two synchronizer stages
set_max_delay $core_period -ignore_clock_latency -to $async_outputs

# scan ports
# in functional mode scan_en deselects the scan input of every flop, and nothing reads the scan
# outputs. Both are only bounded, to one core cycle, and shift.sdc gives them their budget
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
# the scan outputs carry the last register of each chain
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]

# crossings between the functional clocks
# every signal between two of the clocks is a synchronized level, a request or acknowledge, or a
# bridge word held stable while its request is high. Its wire is bounded to one core cycle, which is
# shorter than the two synchronizer stages on either side, so a held word is settled before its
# request is seen
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {smp_clk fab_clk}]
# the same bound from the sample domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks {core_clk fab_clk}]
# the same bound from the fabric domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks {core_clk smp_clk}]
# the clocks are mutually asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {smp_clk fab_clk}]
# as above, from the sample domain
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks {core_clk fab_clk}]
# as above, from the fabric domain
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks {core_clk smp_clk}]
