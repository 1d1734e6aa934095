[tasks]
proof
units
stopping

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
proof: read_slang --top regs_miter gate_latch.sv clock_gate.sv sync_bit.sv config_regs.sv config_regs_release.sv regs_miter.sv
units: read_slang --top regs_miter gate_latch.sv clock_gate.sv sync_bit.sv config_regs_units.sv config_regs_release.sv regs_miter.sv
stopping: read_slang --top regs_miter gate_latch.sv clock_gate.sv sync_bit.sv config_regs_stopping.sv config_regs_release.sv regs_miter.sv
prep -top regs_miter
setundef -zero -init

[files]
gate_latch.sv
clock_gate.sv
sync_bit.sv
config_regs.sv
config_regs_units.sv
config_regs_stopping.sv
config_regs_release.sv
regs_miter.sv
