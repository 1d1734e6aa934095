[tasks]
proof
order

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
proof: read_slang --top report_miter gate_latch.sv clock_gate.sv report_out.sv report_out_release.sv report_miter.sv
order: read_slang --top report_miter gate_latch.sv clock_gate.sv report_out_order.sv report_out_release.sv report_miter.sv
prep -top report_miter
setundef -zero -init

[files]
gate_latch.sv
clock_gate.sv
report_out.sv
report_out_order.sv
report_out_release.sv
report_miter.sv
