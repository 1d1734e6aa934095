tests/unit/answer/sync_bit_late.sv
rtl/lib/reset_sync.sv
tests/unit/cross/sg13g2_mux2_2.sv
rtl/lib/clock_mux.sv
tests/unit/cross/sg13g2_slgcp_1.sv
rtl/lib/clock_gate.sv
rtl/core/sw_port_arbiter.sv
rtl/core/config_regs.sv
rtl/cross/clock_reset.sv
rtl/cross/stop_control.sv
rtl/cross/ahb_slave.sv
tests/unit/answer/tb_answer_time.sv
