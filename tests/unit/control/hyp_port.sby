[tasks]
proof
back_to_back
unannounced

[options]
proof: mode prove
back_to_back: mode bmc
back_to_back: depth 24
unannounced: mode bmc
unannounced: depth 24
multiclock on

[engines]
proof: abc pdr
back_to_back: smtbmc z3
unannounced: smtbmc z3

[script]
proof: read_slang --top search_control --ignore-assertions sram_stubs.sv sw_port_arbiter.sv gate_latch.sv clock_gate.sv search_control.sv
back_to_back: read_slang --top search_control --ignore-assertions sram_stubs.sv sw_port_arbiter.sv gate_latch.sv clock_gate.sv search_control_back_to_back.sv
unannounced: read_slang --top search_control --ignore-assertions sram_stubs.sv sw_port_arbiter.sv gate_latch.sv clock_gate.sv search_control_unannounced.sv
proc
expose -input search_control/w:uw_rdata search_control/w:hyp_rdata
delete t:sram_1p_*
expose search_control/w:hyp_enable search_control/w:hyp_write
read_verilog -sv -formal hyp_port.sv
prep -top hyp_port
setundef -zero -init

[files]
sram_stubs.sv
sw_port_arbiter.sv
gate_latch.sv
clock_gate.sv
search_control.sv
search_control_back_to_back.sv
search_control_unannounced.sv
hyp_port.sv
