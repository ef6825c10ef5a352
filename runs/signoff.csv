name,figure,value
hogfish,bench_decisions_per_kcycle,333.3
hogfish,bench_due_latency_cycles,14
hogfish,bench_idle_end_ns,134000
hogfish,bench_idle_start_ns,31907
hogfish,bench_move_cost_cycles,3
hogfish,bench_one_group_ops_per_kcycle,109.2
hogfish,bench_workload_end_ns,561367
hogfish,bench_workload_start_ns,311347
hogfish,cell_area_um2,686418
hogfish,core_area_um2,2.72092e+06
hogfish,die_area_um2,3.07023e+06
hogfish,excepted_endpoints,7750
hogfish,exceptions,27
hogfish,hold_slack_ns,0.084488
hogfish,max_delays_ns,8.333
hogfish,period_ns,8.333
hogfish,power_mw,62.3403
hogfish,setup_slack_ns,0.783476
hogfish,synth_cells,32057
hogfish,timed_endpoints,60397
hogfish,wire_length_um,2.72533e+06
