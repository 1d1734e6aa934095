name,figure,value
ortler_nbm,bench_search_cycles,2162
ortler_nbm,cell_area_um2,2.27883e+06
ortler_nbm,core_area_um2,5.8898e+06
ortler_nbm,die_area_um2,6.1082e+06
ortler_nbm,excepted_endpoints,1087
ortler_nbm,exceptions,21
ortler_nbm,hold_slack_ns,0.070298
ortler_nbm,max_delays_ns,6.25
ortler_nbm,multicycles,3
ortler_nbm,period_ns,6.25
ortler_nbm,power_mw,86.6561
ortler_nbm,setup_slack_ns,0.107088
ortler_nbm,synth_cells,119775
ortler_nbm,timed_endpoints,69199
ortler_nbm,wire_length_um,7.8916e+06
