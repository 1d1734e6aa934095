[tasks]
proof
loaded

[options]
proof: mode prove
loaded: mode bmc
loaded: depth 8

[engines]
proof: abc pdr
loaded: smtbmc yices

[script]
proof: read_slang --top bridge_fields sync_bit.sv config_regs.sv bridge_fields.sv
loaded: read_slang --top bridge_fields sync_bit.sv config_regs_loaded.sv bridge_fields.sv
prep -top bridge_fields
setundef -zero -init

[files]
sync_bit.sv
config_regs.sv
config_regs_loaded.sv
bridge_fields.sv
