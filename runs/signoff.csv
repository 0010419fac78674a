name,figure,value
nlpc_tile,bench_latency_cycles,9
nlpc_tile,bench_symbols_per_cycle,16
nlpc_tile,bench_workload_end_ns,3509.7
nlpc_tile,bench_workload_start_ns,509.7
nlpc_tile,cell_area_um2,3272.92
nlpc_tile,core_area_um2,5497.94
nlpc_tile,die_area_um2,5841.1
nlpc_tile,excepted_endpoints,0
nlpc_tile,exceptions,4
nlpc_tile,hold_slack_ns,0.004357
nlpc_tile,period_ns,1
nlpc_tile,power_mw,12.6382
nlpc_tile,setup_slack_ns,0.024615
nlpc_tile,synth_cells,24951
nlpc_tile,timed_endpoints,6218
nlpc_tile,wire_length_um,117216
nlpc_top,bench_latency_cycles,9
nlpc_top,bench_symbols_per_cycle,16
nlpc_top,bench_workload_end_ns,3509.7
nlpc_top,bench_workload_start_ns,509.7
nlpc_top,cell_area_um2,2793.6
nlpc_top,core_area_um2,141171
nlpc_top,die_area_um2,142899
nlpc_top,die_aspect_ratio,2
nlpc_top,excepted_endpoints,358
nlpc_top,exceptions,12
nlpc_top,hold_slack_ns,0.007831
nlpc_top,max_delays_ns,1
nlpc_top,period_ns,1
nlpc_top,power_mw,228.808
nlpc_top,setup_slack_ns,0.021014
nlpc_top,synth_cells,9474
nlpc_top,timed_endpoints,24463
nlpc_top,wire_length_um,372114
