rtl/core/report_out.sv
tests/unit/ctrl_b/tb_report_out.sv
