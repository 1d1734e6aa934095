name,figure,value
ortler_nbm,bench_search_cycles,2163
ortler_nbm,cell_area_um2,2.24374e+06
ortler_nbm,core_area_um2,5.82875e+06
ortler_nbm,die_area_um2,6.045e+06
ortler_nbm,excepted_endpoints,513
ortler_nbm,exceptions,15
ortler_nbm,hold_slack_ns,0.03856
ortler_nbm,max_delays_ns,7.8125
ortler_nbm,period_ns,7.8125
ortler_nbm,power_mw,174.408
ortler_nbm,setup_slack_ns,0.310349
ortler_nbm,synth_cells,123551
ortler_nbm,timed_endpoints,70260
ortler_nbm,wire_length_um,8.05396e+06
