rtl/lib/sync_bit.sv
rtl/core/config_regs.sv
tests/unit/ctrl_b/tb_config_regs.sv
