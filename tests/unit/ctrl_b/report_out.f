tests/unit/cross/sg13g2_slgcp_1.sv
rtl/lib/clock_gate.sv
rtl/core/report_out.sv
tests/unit/ctrl_b/tb_report_out.sv
