name,figure,value
pwc,bench_cycles,553152
pwc,bench_hit_latency_cycles,5
pwc,bench_invalidate_cycles,129
pwc,bench_lookups_per_cycle,2.714
pwc,bench_lookups_per_cycle_worst_draw,1.149
pwc,bench_mbist_cycles,5123
pwc,bench_peak_lookups_per_cycle,4
pwc,bench_replay_latency_cycles,1
pwc,bench_workload_power_from_ns,104384
pwc,bench_workload_power_to_ns,106736
pwc,cell_area_um2,10590.9
pwc,core_area_um2,44125.2
pwc,die_area_um2,46412.5
pwc,excepted_endpoints,926
pwc,exceptions,24
pwc,hold_slack_ns,0.010168
pwc,max_delays_ns,1.176
pwc,period_ns,1.176
pwc,power_mw,84.8547
pwc,setup_slack_ns,0.011281
pwc,synth_cells,72035
pwc,timed_endpoints,72237
pwc,wire_length_um,674473
