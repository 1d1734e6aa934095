rtl/lib/sync_bit.sv
tests/unit/cross/sg13g2_slgcp_1.sv
rtl/lib/clock_gate.sv
rtl/core/config_regs.sv
tests/unit/ctrl_b/tb_config_regs.sv
