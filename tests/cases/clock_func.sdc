# written by tests/cases/make_layout_check_cases.py
create_clock -name core_clk -period 7.8125 [get_ports core_clk]
set_case_analysis 0 [get_ports test_mode]
