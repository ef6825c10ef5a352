name,figure,value
hogfish,bench_decisions_per_kcycle,333.3
hogfish,bench_due_latency_cycles,13
hogfish,bench_idle_end_ns,140650
hogfish,bench_idle_start_ns,38547
hogfish,bench_move_cost_cycles,0
hogfish,bench_one_group_ops_per_kcycle,249.3
hogfish,bench_workload_end_ns,930730
hogfish,bench_workload_start_ns,680710
hogfish,cell_area_um2,745718
hogfish,core_area_um2,2.72092e+06
hogfish,die_area_um2,3.07023e+06
hogfish,excepted_endpoints,9162
hogfish,exceptions,29
hogfish,hold_slack_ns,0.097962
hogfish,max_delays_ns,8.333
hogfish,period_ns,8.333
hogfish,power_mw,60.4478
hogfish,setup_slack_ns,0.756446
hogfish,synth_cells,35032
hogfish,timed_endpoints,64910
hogfish,wire_length_um,3.35607e+06
