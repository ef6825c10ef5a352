name,figure,value
hogfish,bench_decisions_per_kcycle,333.3
hogfish,bench_due_latency_cycles,13
hogfish,bench_idle_end_ns,133966
hogfish,bench_idle_start_ns,31867
hogfish,bench_move_cost_cycles,0
hogfish,bench_one_group_ops_per_kcycle,249.3
hogfish,bench_workload_end_ns,561367
hogfish,bench_workload_start_ns,311347
hogfish,cell_area_um2,729583
hogfish,core_area_um2,2.72092e+06
hogfish,die_area_um2,3.07023e+06
hogfish,excepted_endpoints,9162
hogfish,exceptions,29
hogfish,hold_slack_ns,0.097962
hogfish,max_delays_ns,8.333
hogfish,period_ns,8.333
hogfish,power_mw,60.295
hogfish,setup_slack_ns,0.88842
hogfish,synth_cells,34973
hogfish,timed_endpoints,64901
hogfish,wire_length_um,3.08028e+06
