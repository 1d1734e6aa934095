# written by tests/cases/make_power_cases.py
set "::so::activity(core_clk)" {2.56e+08 0.5}
set "::so::activity(u_stop_control.enable\$_DFF_PP0_.CLK)" {2.56e+08 0.5}
set "::so::activity(u_stop_control.enable\$_DFF_PP0_.Q)" {0 0.5}
set "::so::activity(g_lane\[0\].u_lane.u_nco.phase\[0\]\$_DFF_P_.CLK)" {2.56e+08 0.5}
set "::so::activity(g_lane\[0\].u_lane.u_nco.phase\[0\]\$_DFF_P_.Q)" {1.2e+08 0.5}
set "::so::activity(g_lane\[0\].u_lane.u_nco.phase\[1\]\$_DFF_P_.CLK)" {2.56e+08 0.5}
set "::so::activity(g_lane\[0\].u_lane.u_nco.phase\[1\]\$_DFF_P_.Q)" {9e+07 0.5}
set "::so::activity(u_peak_merge.best\[0\]\$_DFFE_PP_.CLK)" {2.56e+08 0.5}
set "::so::activity(u_peak_merge.best\[0\]\$_DFFE_PP_.Q)" {100000 0.5}
set "::so::activity(u_capture.sample_i\[0\]\$_DFF_P_.CLK)" {6.14e+07 0.5}
set "::so::activity(u_capture.sample_i\[0\]\$_DFF_P_.Q)" {3e+07 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
