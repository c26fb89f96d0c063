name,figure,value
dcc,bench_cycles,14103
dcc,bench_hit_done_gbps,32
dcc,bench_hit_gbps,32
dcc,bench_hit_response_latency_cycles,6
dcc,bench_idle_end_ns,14062.8
dcc,bench_idle_start_ns,13662.8
dcc,bench_load_end_ns,5744.5
dcc,bench_load_start_ns,545.5
dcc,bench_longest_wait_cycles,2192
dcc,bench_lookup_latency_cycles,4
dcc,bench_mixed_gbps,31.73
dcc,bench_retries,770
dcc,bench_same_line_gbps,32.46
dcc,cell_area_um2,12357.7
dcc,core_area_um2,37238.5
dcc,die_area_um2,38084.1
dcc,excepted_endpoints,1477
dcc,exceptions,15
dcc,hold_slack_ns,0.007933
dcc,max_delays_ns,3
dcc,period_ns,1
dcc,power_mw,51.5888
dcc,setup_slack_ns,0.054598
dcc,synth_cells,60485
dcc,timed_endpoints,77826
dcc,wire_length_um,843281
