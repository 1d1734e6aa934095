name,figure,value
ortler_nbm,bench_search_cycles,2162
ortler_nbm,cell_area_um2,2.29742e+06
ortler_nbm,core_area_um2,5.8898e+06
ortler_nbm,die_area_um2,6.1082e+06
ortler_nbm,excepted_endpoints,1081
ortler_nbm,exceptions,21
ortler_nbm,hold_slack_ns,0.098194
ortler_nbm,max_delays_ns,6.25
ortler_nbm,multicycles,3
ortler_nbm,period_ns,6.25
ortler_nbm,power_mw,87.0876
ortler_nbm,setup_slack_ns,0.20328
ortler_nbm,synth_cells,119604
ortler_nbm,timed_endpoints,69082
ortler_nbm,wire_length_um,8.21717e+06
