name,figure,value
ortler_nbm,bench_search_cycles,2159
ortler_nbm,cell_area_um2,2.25746e+06
ortler_nbm,core_area_um2,5.82875e+06
ortler_nbm,die_area_um2,6.045e+06
ortler_nbm,excepted_endpoints,510
ortler_nbm,exceptions,15
ortler_nbm,hold_slack_ns,0.065032
ortler_nbm,max_delays_ns,7.8125
ortler_nbm,period_ns,7.8125
ortler_nbm,power_mw,174.996
ortler_nbm,setup_slack_ns,0.272522
ortler_nbm,synth_cells,123630
ortler_nbm,timed_endpoints,70330
ortler_nbm,wire_length_um,8.22216e+06
