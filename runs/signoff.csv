name,figure,value
vertex_grouper,bench_cycles_per_event,843
vertex_grouper,bench_dense_cycles_per_event,647
vertex_grouper,bench_emit_cycles,293
vertex_grouper,bench_first_event_latency_cycles,1392
vertex_grouper,bench_nonconverged_rate_pct,6.7
vertex_grouper,cell_area_um2,8866.97
vertex_grouper,core_area_um2,19110.3
vertex_grouper,die_area_um2,21573.7
vertex_grouper,excepted_endpoints,510
vertex_grouper,exceptions,24
vertex_grouper,hold_slack_ns,0.006075
vertex_grouper,max_delays_ns,1.111
vertex_grouper,period_ns,1.111
vertex_grouper,power_mw,63.2486
vertex_grouper,setup_slack_ns,0.020039
vertex_grouper,synth_cells,54945
vertex_grouper,timed_endpoints,28392
vertex_grouper,wire_length_um,473170
