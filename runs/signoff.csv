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
hogfish133,bench_decisions_per_kcycle,333.3
hogfish133,bench_due_latency_cycles,13
hogfish133,bench_idle_end_ns,129560
hogfish133,bench_idle_start_ns,37147
hogfish133,bench_move_cost_cycles,0
hogfish133,bench_one_group_ops_per_kcycle,249.3
hogfish133,bench_workload_end_ns,901483
hogfish133,bench_workload_start_ns,676483
hogfish133,cell_area_um2,739241
hogfish133,core_area_um2,2.72092e+06
hogfish133,decisions_per_us,44.44
hogfish133,die_area_um2,3.07023e+06
hogfish133,excepted_endpoints,9162
hogfish133,exceptions,29
hogfish133,hold_slack_ns,0.104168
hogfish133,max_delays_ns,7.5
hogfish133,period_ns,7.5
hogfish133,power_mw,67.6106
hogfish133,setup_slack_ns,0.259803
hogfish133,synth_cells,34924
hogfish133,timed_endpoints,64910
hogfish133,wire_length_um,2.95201e+06
hogfish64,bench_decisions_per_kcycle,333.3
hogfish64,bench_due_latency_cycles,13
hogfish64,bench_idle_end_ns,140650
hogfish64,bench_idle_start_ns,38547
hogfish64,bench_move_cost_cycles,3
hogfish64,bench_one_group_ops_per_kcycle,249.3
hogfish64,bench_workload_end_ns,940322
hogfish64,bench_workload_start_ns,690302
hogfish64,cell_area_um2,869118
hogfish64,core_area_um2,2.97403e+06
hogfish64,die_area_um2,3.32608e+06
hogfish64,excepted_endpoints,12042
hogfish64,exceptions,29
hogfish64,hold_slack_ns,0.098982
hogfish64,max_delays_ns,8.333
hogfish64,period_ns,8.333
hogfish64,power_mw,66.9819
hogfish64,setup_slack_ns,1.29188
hogfish64,synth_cells,41909
hogfish64,timed_endpoints,74794
hogfish64,wire_length_um,3.67396e+06
