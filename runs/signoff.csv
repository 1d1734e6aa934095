name,figure,value
ortler_nbm,bench_search_cycles,2162
ortler_nbm,cell_area_um2,2.27328e+06
ortler_nbm,core_area_um2,5.8898e+06
ortler_nbm,die_area_um2,6.1082e+06
ortler_nbm,excepted_endpoints,1081
ortler_nbm,exceptions,21
ortler_nbm,hold_slack_ns,0.094741
ortler_nbm,max_delays_ns,6.25
ortler_nbm,multicycles,3
ortler_nbm,period_ns,6.25
ortler_nbm,power_mw,87.6559
ortler_nbm,setup_slack_ns,0.090655
ortler_nbm,synth_cells,119343
ortler_nbm,timed_endpoints,69060
ortler_nbm,wire_length_um,8.03964e+06
ortler_nbm-eco,bench_search_cycles,2162
ortler_nbm-eco,cell_area_um2,2.27328e+06
ortler_nbm-eco,core_area_um2,5.8898e+06
ortler_nbm-eco,die_area_um2,6.1082e+06
ortler_nbm-eco,excepted_endpoints,1081
ortler_nbm-eco,exceptions,21
ortler_nbm-eco,hold_slack_ns,0.095947
ortler_nbm-eco,max_delays_ns,6.25
ortler_nbm-eco,multicycles,3
ortler_nbm-eco,period_ns,6.25
ortler_nbm-eco,power_mw,87.6929
ortler_nbm-eco,setup_slack_ns,0.090626
ortler_nbm-eco,synth_cells,119566
ortler_nbm-eco,timed_endpoints,69072
ortler_nbm-eco,wire_length_um,8.0566e+06
