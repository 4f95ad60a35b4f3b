name,figure,value
ifq,bench_fetch_to_decode_cycles,7
ifq,bench_ipc_branchy,7.962
ifq,bench_ipc_credits32,8.08
ifq,bench_ipc_loop,8
ifq,bench_ipc_straight,8.092
ifq,bench_steady_end_ns,1632
ifq,bench_steady_start_ns,102
ifq,cell_area_um2,7987.2
ifq,core_area_um2,20486.1
ifq,die_area_um2,21766.8
ifq,excepted_endpoints,1562
ifq,exceptions,21
ifq,hold_slack_ns,0.012743
ifq,max_delays_ns,11.25
ifq,period_ns,1.25
ifq,power_mw,66.2904
ifq,setup_slack_ns,0.03262
ifq,synth_cells,52383
ifq,timed_endpoints,54299
ifq,wire_length_um,554726
