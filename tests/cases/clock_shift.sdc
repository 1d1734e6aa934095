# written by tests/cases/make_layout_check_cases.py
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_case_analysis 1 [get_ports test_mode]
