create_clock -name core_clk -period 7.8125 [get_ports core_clk]
source /opt/signoff/sdc.tcl
set_input_delay 5.4 -clock [get_clocks {core_clk}] -max [get_ports {rpt_ready}]
