name,figure,value
dcc,bench_cycles,15228
dcc,bench_hit_done_gbps,32
dcc,bench_hit_gbps,32
dcc,bench_hit_response_latency_cycles,6
dcc,bench_idle_end_ns,15187.8
dcc,bench_idle_start_ns,14787.8
dcc,bench_load_end_ns,5744.5
dcc,bench_load_start_ns,545.5
dcc,bench_longest_wait_cycles,2192
dcc,bench_lookup_latency_cycles,4
dcc,bench_mixed_gbps,31.69
dcc,bench_retries,770
dcc,bench_same_line_completion_wait_cycles,42
dcc,bench_same_line_gbps,32.7
dcc,bench_same_line_other_wait_cycles,38
dcc,bench_same_line_write_wait_cycles,294
dcc,bench_wait_bound_used_percent,8
dcc,cell_area_um2,13055
dcc,core_area_um2,37238.5
dcc,die_area_um2,38084.1
dcc,excepted_endpoints,1477
dcc,exceptions,15
dcc,hold_slack_ns,0.006886
dcc,max_delays_ns,3
dcc,period_ns,1
dcc,power_mw,58.4289
dcc,setup_slack_ns,0.036558
dcc,synth_cells,60975
dcc,timed_endpoints,83294
dcc,wire_length_um,797744
