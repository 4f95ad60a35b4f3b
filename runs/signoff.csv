name,figure,value
ifq,bench_fetch_to_decode_cycles,7
ifq,bench_ipc_branchy,7.962
ifq,bench_ipc_credits32,8.09
ifq,bench_ipc_loop,8
ifq,bench_ipc_straight,8.092
ifq,bench_steady_end_ns,1632
ifq,bench_steady_start_ns,102
ifq,cell_area_um2,8466.05
ifq,core_area_um2,20486.1
ifq,die_area_um2,21766.8
ifq,excepted_endpoints,1562
ifq,exceptions,21
ifq,hold_slack_ns,0.015656
ifq,max_delays_ns,11.25
ifq,period_ns,1.25
ifq,power_mw,66.8122
ifq,setup_slack_ns,0.017142
ifq,synth_cells,56125
ifq,timed_endpoints,58643
ifq,wire_length_um,565027
ifq_900,bench_fetch_to_decode_cycles,7
ifq_900,bench_ipc_branchy,7.959
ifq_900,bench_ipc_credits32,8.092
ifq_900,bench_ipc_loop,8
ifq_900,bench_ipc_straight,8.083
ifq_900,bench_steady_end_ns,1456
ifq_900,bench_steady_start_ns,95
ifq_900,cell_area_um2,8633.74
ifq_900,core_area_um2,20486.1
ifq_900,die_area_um2,21766.8
ifq_900,excepted_endpoints,1562
ifq_900,exceptions,21
ifq_900,hold_slack_ns,0.014847
ifq_900,max_delays_ns,11.111
ifq_900,period_ns,1.111
ifq_900,power_mw,75.4193
ifq_900,setup_slack_ns,0.014745
ifq_900,synth_cells,54931
ifq_900,timed_endpoints,58643
ifq_900,wire_length_um,558292
ifq_deep,bench_fetch_to_decode_cycles,7
ifq_deep,bench_ipc_branchy,7.962
ifq_deep,bench_ipc_credits32,8.075
ifq_deep,bench_ipc_loop,8
ifq_deep,bench_ipc_straight,8.092
ifq_deep,bench_steady_end_ns,1632
ifq_deep,bench_steady_start_ns,102
ifq_deep,cell_area_um2,9459.62
ifq_deep,core_area_um2,23249.3
ifq_deep,die_area_um2,24612.5
ifq_deep,excepted_endpoints,1562
ifq_deep,exceptions,21
ifq_deep,hold_slack_ns,0.01584
ifq_deep,max_delays_ns,11.25
ifq_deep,period_ns,1.25
ifq_deep,power_mw,68.6493
ifq_deep,setup_slack_ns,0.014688
ifq_deep,synth_cells,61794
ifq_deep,timed_endpoints,69835
ifq_deep,wire_length_um,610833
ifq_eco,bench_fetch_to_decode_cycles,7
ifq_eco,bench_ipc_branchy,7.962
ifq_eco,bench_ipc_credits32,8.08
ifq_eco,bench_ipc_loop,8
ifq_eco,bench_ipc_straight,8.092
ifq_eco,bench_steady_end_ns,1632
ifq_eco,bench_steady_start_ns,102
ifq_eco,cell_area_um2,7987.2
ifq_eco,core_area_um2,20486.1
ifq_eco,die_area_um2,21766.8
ifq_eco,excepted_endpoints,1562
ifq_eco,exceptions,21
ifq_eco,hold_slack_ns,0.011794
ifq_eco,max_delays_ns,11.25
ifq_eco,period_ns,1.25
ifq_eco,power_mw,66.2935
ifq_eco,setup_slack_ns,0.032642
ifq_eco,synth_cells,52227
ifq_eco,timed_endpoints,54303
ifq_eco,wire_length_um,554862
ifq_wide,bench_fetch_to_decode_cycles,7
ifq_wide,bench_ipc_branchy,7.962
ifq_wide,bench_ipc_credits32,8.09
ifq_wide,bench_ipc_loop,8
ifq_wide,bench_ipc_straight,8.092
ifq_wide,bench_steady_end_ns,1632
ifq_wide,bench_steady_start_ns,102
ifq_wide,cell_area_um2,8519.56
ifq_wide,core_area_um2,17253.4
ifq_wide,die_area_um2,18475.8
ifq_wide,excepted_endpoints,1562
ifq_wide,exceptions,21
ifq_wide,hold_slack_ns,0.014206
ifq_wide,max_delays_ns,11.25
ifq_wide,period_ns,1.25
ifq_wide,power_mw,67.3247
ifq_wide,setup_slack_ns,0.022639
ifq_wide,synth_cells,56125
ifq_wide,timed_endpoints,58643
ifq_wide,wire_length_um,559148
