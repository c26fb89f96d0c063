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
dcc48,bench_burst_lone_write_wait_bound_used_percent,0
dcc48,bench_burst_lone_write_wait_cycles,179
dcc48,bench_cycles,16745
dcc48,bench_errors_ahead_poisoned_completions,20
dcc48,bench_hit_done_gbps,32
dcc48,bench_hit_gbps,32
dcc48,bench_hit_response_latency_cycles,6
dcc48,bench_idle_end_ns,16704.8
dcc48,bench_idle_start_ns,16304.8
dcc48,bench_load_end_ns,5744.5
dcc48,bench_load_start_ns,545.5
dcc48,bench_lone_write_wait_bound_used_percent,0
dcc48,bench_lone_write_wait_cycles,221
dcc48,bench_longest_wait_cycles,3763
dcc48,bench_lookup_latency_cycles,4
dcc48,bench_miss_fill_cycles,14
dcc48,bench_miss_gbps,2.93
dcc48,bench_miss_reuse_cycles,35
dcc48,bench_miss_turnaround_cycles,49
dcc48,bench_mixed_gbps,31.41
dcc48,bench_other_index_16_gbps,32
dcc48,bench_other_index_65_gbps,32
dcc48,bench_other_index_9_gbps,32
dcc48,bench_other_index_completion_wait_cycles,36
dcc48,bench_other_index_gbps,32
dcc48,bench_other_index_other_wait_cycles,7
dcc48,bench_other_index_round_trip_cycles,40
dcc48,bench_other_index_wait_bound_used_percent,0
dcc48,bench_other_index_write_wait_cycles,93
dcc48,bench_park_burst_completion_wait_cycles,45
dcc48,bench_park_burst_completions_ahead_min,12
dcc48,bench_park_burst_completions_among_reads_max,4
dcc48,bench_park_burst_group_cycles_max,100
dcc48,bench_park_burst_held_completions_ahead_min,8
dcc48,bench_park_burst_held_completions_among_reads_max,8
dcc48,bench_park_burst_held_group_cycles_max,163
dcc48,bench_park_burst_held_writebacks,16
dcc48,bench_park_burst_round_trip_cycles,40
dcc48,bench_park_burst_short_completion_wait_cycles,51
dcc48,bench_park_burst_short_completions_ahead_min,0
dcc48,bench_park_burst_short_completions_among_reads_max,6
dcc48,bench_park_burst_short_group_cycles_max,66
dcc48,bench_park_burst_short_round_trip_cycles,40
dcc48,bench_park_burst_short_wait_bound_used_percent,1
dcc48,bench_park_burst_short_write_wait_cycles,121
dcc48,bench_park_burst_short_writebacks,24
dcc48,bench_park_burst_wait_bound_used_percent,1
dcc48,bench_park_burst_write_wait_cycles,101
dcc48,bench_park_burst_writebacks,24
dcc48,bench_park_completions_checked,12
dcc48,bench_park_completions_due_among_reads,12
dcc48,bench_park_completions_late_cycles_max,0
dcc48,bench_park_completions_read_spacing_max,3
dcc48,bench_park_completions_stream_lookups,1
dcc48,bench_park_completions_wait_cycles,45
dcc48,bench_park_full_completion_wait_cycles,0
dcc48,bench_park_full_limit_retries,2
dcc48,bench_park_full_other_wait_cycles,22
dcc48,bench_park_full_parks,7
dcc48,bench_park_full_rereads,3
dcc48,bench_park_full_round_trip_cycles,40
dcc48,bench_park_full_wait_bound_used_percent,1
dcc48,bench_park_full_write_wait_cycles,0
dcc48,bench_park_install_round_0_lookups_before_install,0
dcc48,bench_park_install_round_1_lookups_before_install,0
dcc48,bench_park_install_round_2_lookups_before_install,0
dcc48,bench_park_install_round_3_lookups_before_install,0
dcc48,bench_park_install_rounds,4
dcc48,bench_park_resume_completion_wait_cycles,36
dcc48,bench_park_resume_joins,6
dcc48,bench_park_resume_lookups,1
dcc48,bench_park_resume_other_wait_cycles,6
dcc48,bench_park_resume_parks,6
dcc48,bench_park_resume_rereads,0
dcc48,bench_park_resume_round_trip_cycles,40
dcc48,bench_park_resume_wait_bound_used_percent,0
dcc48,bench_park_resume_write_wait_cycles,87
dcc48,bench_park_resume_writebacks_at_park,6
dcc48,bench_park_resume_writes_checked_at_resume,0
dcc48,bench_park_starve_parks,1
dcc48,bench_park_starve_stream_decisions_max,16
dcc48,bench_park_swap_alternate_completion_wait_cycles,0
dcc48,bench_park_swap_alternate_first_lookups,1
dcc48,bench_park_swap_alternate_parks,25
dcc48,bench_park_swap_alternate_read_beat_gap_max,3
dcc48,bench_park_swap_alternate_rereads,0
dcc48,bench_park_swap_alternate_round_trip_cycles,40
dcc48,bench_park_swap_alternate_second_lookups,1
dcc48,bench_park_swap_alternate_wait_bound_used_percent,1
dcc48,bench_park_swap_alternate_write_wait_cycles,0
dcc48,bench_park_swap_completion_wait_cycles,0
dcc48,bench_park_swap_first_lookups,1
dcc48,bench_park_swap_install_round_0_answers_before_install,15
dcc48,bench_park_swap_install_round_0_held_answers_before_reread,16
dcc48,bench_park_swap_install_round_0_install_after_stop,22
dcc48,bench_park_swap_install_round_0_install_parked,1
dcc48,bench_park_swap_install_round_1_answers_before_install,15
dcc48,bench_park_swap_install_round_1_held_answers_before_reread,16
dcc48,bench_park_swap_install_round_1_install_after_stop,30
dcc48,bench_park_swap_install_round_1_install_parked,1
dcc48,bench_park_swap_install_round_2_answers_before_install,15
dcc48,bench_park_swap_install_round_2_held_answers_before_reread,16
dcc48,bench_park_swap_install_round_2_install_after_stop,31
dcc48,bench_park_swap_install_round_2_install_parked,1
dcc48,bench_park_swap_install_round_3_answers_before_install,15
dcc48,bench_park_swap_install_round_3_held_answers_before_reread,16
dcc48,bench_park_swap_install_round_3_install_after_stop,32
dcc48,bench_park_swap_install_round_3_install_parked,1
dcc48,bench_park_swap_install_round_4_answers_before_install,15
dcc48,bench_park_swap_install_round_4_held_answers_before_reread,16
dcc48,bench_park_swap_install_round_4_install_after_stop,33
dcc48,bench_park_swap_install_round_4_install_parked,0
dcc48,bench_park_swap_install_rounds,4
dcc48,bench_park_swap_parks,2
dcc48,bench_park_swap_read_beat_gap_max,3
dcc48,bench_park_swap_rereads,0
dcc48,bench_park_swap_round_trip_cycles,40
dcc48,bench_park_swap_second_lookups,1
dcc48,bench_park_swap_wait_bound_used_percent,1
dcc48,bench_park_swap_write_wait_cycles,0
dcc48,bench_park_writeback_completion_wait_cycles,45
dcc48,bench_park_writeback_joins,11
dcc48,bench_park_writeback_lookups,1
dcc48,bench_park_writeback_other_wait_cycles,7
dcc48,bench_park_writeback_parks,6
dcc48,bench_park_writeback_rereads,0
dcc48,bench_park_writeback_round_trip_cycles,40
dcc48,bench_park_writeback_wait_bound_used_percent,0
dcc48,bench_park_writeback_write_wait_cycles,103
dcc48,bench_park_writeback_writebacks_at_park,6
dcc48,bench_park_writeback_writes_checked_at_resume,2
dcc48,bench_read_among_two_streams_wait_bound_used_percent,0
dcc48,bench_read_among_two_streams_wait_cycles,55
dcc48,bench_read_among_writes_wait_bound_used_percent,0
dcc48,bench_read_among_writes_wait_cycles,50
dcc48,bench_retries,771
dcc48,bench_same_line_completion_wait_cycles,39
dcc48,bench_same_line_gbps,33.6
dcc48,bench_same_line_other_wait_cycles,8
dcc48,bench_same_line_write_wait_cycles,96
dcc48,bench_snapshot_reset_points,2460
dcc48,bench_victim_wait_cycles,35
dcc48,bench_wait_bound_used_percent,2
dcc48,bench_write_burst_completion_wait_cycles,45
dcc48,bench_write_burst_gbps,32
dcc48,bench_write_burst_group_cycles,100
dcc48,bench_write_burst_group_cycles_max,100
dcc48,bench_write_burst_group_cycles_min,100
dcc48,bench_write_burst_round_trip_cycles,40
dcc48,bench_write_burst_wait_bound_used_percent,0
dcc48,bench_write_burst_write_wait_cycles,101
dcc48,bench_write_miss_fill_cycles,37.6
dcc48,bench_write_miss_gbps,0.97
dcc48,bench_write_miss_reuse_cycles,13.2
dcc48,bench_write_miss_turnaround_cycles,50.8
dcc48,cell_area_um2,15413.2
dcc48,core_area_um2,41378
dcc48,die_area_um2,42269.2
dcc48,excepted_endpoints,1477
dcc48,exceptions,15
dcc48,hold_slack_ns,0.005908
dcc48,max_delays_ns,3
dcc48,period_ns,1
dcc48,power_mw,63.6666
dcc48,setup_slack_ns,0.029555
dcc48,synth_cells,70067
dcc48,timed_endpoints,97486
dcc48,wire_length_um,913457
dcc_eco1,bench_cycles,16423
dcc_eco1,bench_errors_ahead_poisoned_completions,20
dcc_eco1,bench_hit_done_gbps,32
dcc_eco1,bench_hit_gbps,32
dcc_eco1,bench_hit_response_latency_cycles,6
dcc_eco1,bench_idle_end_ns,16382.8
dcc_eco1,bench_idle_start_ns,15982.8
dcc_eco1,bench_load_end_ns,5744.5
dcc_eco1,bench_load_start_ns,545.5
dcc_eco1,bench_longest_wait_cycles,2192
dcc_eco1,bench_lookup_latency_cycles,4
dcc_eco1,bench_mixed_gbps,31.7
dcc_eco1,bench_other_index_16_gbps,32
dcc_eco1,bench_other_index_65_gbps,32
dcc_eco1,bench_other_index_9_gbps,32
dcc_eco1,bench_other_index_completion_wait_cycles,36
dcc_eco1,bench_other_index_gbps,32
dcc_eco1,bench_other_index_other_wait_cycles,7
dcc_eco1,bench_other_index_round_trip_cycles,40
dcc_eco1,bench_other_index_wait_bound_used_percent,2
dcc_eco1,bench_other_index_write_wait_cycles,93
dcc_eco1,bench_park_burst_completion_wait_cycles,45
dcc_eco1,bench_park_burst_completions_ahead_min,12
dcc_eco1,bench_park_burst_completions_among_reads_max,4
dcc_eco1,bench_park_burst_group_cycles_max,100
dcc_eco1,bench_park_burst_held_completions_ahead_min,8
dcc_eco1,bench_park_burst_held_completions_among_reads_max,8
dcc_eco1,bench_park_burst_held_group_cycles_max,163
dcc_eco1,bench_park_burst_held_writebacks,16
dcc_eco1,bench_park_burst_round_trip_cycles,40
dcc_eco1,bench_park_burst_short_completion_wait_cycles,51
dcc_eco1,bench_park_burst_short_completions_ahead_min,0
dcc_eco1,bench_park_burst_short_completions_among_reads_max,6
dcc_eco1,bench_park_burst_short_group_cycles_max,66
dcc_eco1,bench_park_burst_short_round_trip_cycles,40
dcc_eco1,bench_park_burst_short_wait_bound_used_percent,3
dcc_eco1,bench_park_burst_short_write_wait_cycles,121
dcc_eco1,bench_park_burst_short_writebacks,24
dcc_eco1,bench_park_burst_wait_bound_used_percent,2
dcc_eco1,bench_park_burst_write_wait_cycles,101
dcc_eco1,bench_park_burst_writebacks,24
dcc_eco1,bench_park_completions_checked,12
dcc_eco1,bench_park_completions_due_among_reads,12
dcc_eco1,bench_park_completions_late_cycles_max,0
dcc_eco1,bench_park_completions_read_spacing_max,3
dcc_eco1,bench_park_completions_stream_lookups,1
dcc_eco1,bench_park_completions_wait_cycles,45
dcc_eco1,bench_park_full_completion_wait_cycles,0
dcc_eco1,bench_park_full_limit_retries,2
dcc_eco1,bench_park_full_other_wait_cycles,22
dcc_eco1,bench_park_full_parks,7
dcc_eco1,bench_park_full_rereads,3
dcc_eco1,bench_park_full_round_trip_cycles,40
dcc_eco1,bench_park_full_wait_bound_used_percent,2
dcc_eco1,bench_park_full_write_wait_cycles,0
dcc_eco1,bench_park_install_round_0_lookups_before_install,0
dcc_eco1,bench_park_install_round_1_lookups_before_install,0
dcc_eco1,bench_park_install_round_2_lookups_before_install,0
dcc_eco1,bench_park_install_round_3_lookups_before_install,0
dcc_eco1,bench_park_install_rounds,4
dcc_eco1,bench_park_resume_completion_wait_cycles,36
dcc_eco1,bench_park_resume_joins,6
dcc_eco1,bench_park_resume_lookups,1
dcc_eco1,bench_park_resume_other_wait_cycles,6
dcc_eco1,bench_park_resume_parks,6
dcc_eco1,bench_park_resume_rereads,0
dcc_eco1,bench_park_resume_round_trip_cycles,40
dcc_eco1,bench_park_resume_wait_bound_used_percent,2
dcc_eco1,bench_park_resume_write_wait_cycles,87
dcc_eco1,bench_park_resume_writebacks_at_park,6
dcc_eco1,bench_park_resume_writes_checked_at_resume,0
dcc_eco1,bench_park_starve_parks,1
dcc_eco1,bench_park_starve_stream_decisions_max,16
dcc_eco1,bench_park_swap_alternate_completion_wait_cycles,0
dcc_eco1,bench_park_swap_alternate_first_lookups,1
dcc_eco1,bench_park_swap_alternate_parks,25
dcc_eco1,bench_park_swap_alternate_read_beat_gap_max,3
dcc_eco1,bench_park_swap_alternate_rereads,0
dcc_eco1,bench_park_swap_alternate_round_trip_cycles,40
dcc_eco1,bench_park_swap_alternate_second_lookups,1
dcc_eco1,bench_park_swap_alternate_wait_bound_used_percent,3
dcc_eco1,bench_park_swap_alternate_write_wait_cycles,0
dcc_eco1,bench_park_swap_completion_wait_cycles,0
dcc_eco1,bench_park_swap_first_lookups,1
dcc_eco1,bench_park_swap_install_round_0_answers_before_install,15
dcc_eco1,bench_park_swap_install_round_0_held_answers_before_reread,16
dcc_eco1,bench_park_swap_install_round_0_install_after_stop,22
dcc_eco1,bench_park_swap_install_round_0_install_parked,1
dcc_eco1,bench_park_swap_install_round_1_answers_before_install,15
dcc_eco1,bench_park_swap_install_round_1_held_answers_before_reread,16
dcc_eco1,bench_park_swap_install_round_1_install_after_stop,30
dcc_eco1,bench_park_swap_install_round_1_install_parked,1
dcc_eco1,bench_park_swap_install_round_2_answers_before_install,15
dcc_eco1,bench_park_swap_install_round_2_held_answers_before_reread,16
dcc_eco1,bench_park_swap_install_round_2_install_after_stop,31
dcc_eco1,bench_park_swap_install_round_2_install_parked,1
dcc_eco1,bench_park_swap_install_round_3_answers_before_install,15
dcc_eco1,bench_park_swap_install_round_3_held_answers_before_reread,16
dcc_eco1,bench_park_swap_install_round_3_install_after_stop,32
dcc_eco1,bench_park_swap_install_round_3_install_parked,1
dcc_eco1,bench_park_swap_install_round_4_answers_before_install,15
dcc_eco1,bench_park_swap_install_round_4_held_answers_before_reread,16
dcc_eco1,bench_park_swap_install_round_4_install_after_stop,33
dcc_eco1,bench_park_swap_install_round_4_install_parked,0
dcc_eco1,bench_park_swap_install_rounds,4
dcc_eco1,bench_park_swap_parks,2
dcc_eco1,bench_park_swap_read_beat_gap_max,3
dcc_eco1,bench_park_swap_rereads,0
dcc_eco1,bench_park_swap_round_trip_cycles,40
dcc_eco1,bench_park_swap_second_lookups,1
dcc_eco1,bench_park_swap_wait_bound_used_percent,3
dcc_eco1,bench_park_swap_write_wait_cycles,0
dcc_eco1,bench_park_writeback_completion_wait_cycles,45
dcc_eco1,bench_park_writeback_joins,11
dcc_eco1,bench_park_writeback_lookups,1
dcc_eco1,bench_park_writeback_other_wait_cycles,7
dcc_eco1,bench_park_writeback_parks,6
dcc_eco1,bench_park_writeback_rereads,0
dcc_eco1,bench_park_writeback_round_trip_cycles,40
dcc_eco1,bench_park_writeback_wait_bound_used_percent,2
dcc_eco1,bench_park_writeback_write_wait_cycles,103
dcc_eco1,bench_park_writeback_writebacks_at_park,6
dcc_eco1,bench_park_writeback_writes_checked_at_resume,2
dcc_eco1,bench_retries,771
dcc_eco1,bench_same_line_completion_wait_cycles,39
dcc_eco1,bench_same_line_gbps,33.6
dcc_eco1,bench_same_line_other_wait_cycles,8
dcc_eco1,bench_same_line_write_wait_cycles,96
dcc_eco1,bench_wait_bound_used_percent,3
dcc_eco1,bench_write_burst_completion_wait_cycles,45
dcc_eco1,bench_write_burst_gbps,32
dcc_eco1,bench_write_burst_group_cycles,100
dcc_eco1,bench_write_burst_group_cycles_max,100
dcc_eco1,bench_write_burst_group_cycles_min,100
dcc_eco1,bench_write_burst_round_trip_cycles,40
dcc_eco1,bench_write_burst_wait_bound_used_percent,2
dcc_eco1,bench_write_burst_write_wait_cycles,101
dcc_eco1,cell_area_um2,14354.9
dcc_eco1,core_area_um2,37238.5
dcc_eco1,die_area_um2,38084.1
dcc_eco1,excepted_endpoints,1477
dcc_eco1,exceptions,15
dcc_eco1,hold_slack_ns,0.00699
dcc_eco1,max_delays_ns,3
dcc_eco1,period_ns,1
dcc_eco1,power_mw,60.5763
dcc_eco1,setup_slack_ns,0.036123
dcc_eco1,synth_cells,64223
dcc_eco1,timed_endpoints,91176
dcc_eco1,wire_length_um,850296
dcc_eco2,bench_burst_lone_write_wait_bound_used_percent,0
dcc_eco2,bench_burst_lone_write_wait_cycles,179
dcc_eco2,bench_cycles,16745
dcc_eco2,bench_errors_ahead_poisoned_completions,20
dcc_eco2,bench_hit_done_gbps,32
dcc_eco2,bench_hit_gbps,32
dcc_eco2,bench_hit_response_latency_cycles,6
dcc_eco2,bench_idle_end_ns,16704.8
dcc_eco2,bench_idle_start_ns,16304.8
dcc_eco2,bench_load_end_ns,5744.5
dcc_eco2,bench_load_start_ns,545.5
dcc_eco2,bench_lone_write_wait_bound_used_percent,0
dcc_eco2,bench_lone_write_wait_cycles,221
dcc_eco2,bench_longest_wait_cycles,2192
dcc_eco2,bench_lookup_latency_cycles,4
dcc_eco2,bench_mixed_gbps,31.41
dcc_eco2,bench_other_index_16_gbps,32
dcc_eco2,bench_other_index_65_gbps,32
dcc_eco2,bench_other_index_9_gbps,32
dcc_eco2,bench_other_index_completion_wait_cycles,36
dcc_eco2,bench_other_index_gbps,32
dcc_eco2,bench_other_index_other_wait_cycles,7
dcc_eco2,bench_other_index_round_trip_cycles,40
dcc_eco2,bench_other_index_wait_bound_used_percent,0
dcc_eco2,bench_other_index_write_wait_cycles,93
dcc_eco2,bench_park_burst_completion_wait_cycles,45
dcc_eco2,bench_park_burst_completions_ahead_min,12
dcc_eco2,bench_park_burst_completions_among_reads_max,4
dcc_eco2,bench_park_burst_group_cycles_max,100
dcc_eco2,bench_park_burst_held_completions_ahead_min,8
dcc_eco2,bench_park_burst_held_completions_among_reads_max,8
dcc_eco2,bench_park_burst_held_group_cycles_max,163
dcc_eco2,bench_park_burst_held_writebacks,16
dcc_eco2,bench_park_burst_round_trip_cycles,40
dcc_eco2,bench_park_burst_short_completion_wait_cycles,51
dcc_eco2,bench_park_burst_short_completions_ahead_min,0
dcc_eco2,bench_park_burst_short_completions_among_reads_max,6
dcc_eco2,bench_park_burst_short_group_cycles_max,66
dcc_eco2,bench_park_burst_short_round_trip_cycles,40
dcc_eco2,bench_park_burst_short_wait_bound_used_percent,1
dcc_eco2,bench_park_burst_short_write_wait_cycles,121
dcc_eco2,bench_park_burst_short_writebacks,24
dcc_eco2,bench_park_burst_wait_bound_used_percent,1
dcc_eco2,bench_park_burst_write_wait_cycles,101
dcc_eco2,bench_park_burst_writebacks,24
dcc_eco2,bench_park_completions_checked,12
dcc_eco2,bench_park_completions_due_among_reads,12
dcc_eco2,bench_park_completions_late_cycles_max,0
dcc_eco2,bench_park_completions_read_spacing_max,3
dcc_eco2,bench_park_completions_stream_lookups,1
dcc_eco2,bench_park_completions_wait_cycles,45
dcc_eco2,bench_park_full_completion_wait_cycles,0
dcc_eco2,bench_park_full_limit_retries,2
dcc_eco2,bench_park_full_other_wait_cycles,22
dcc_eco2,bench_park_full_parks,7
dcc_eco2,bench_park_full_rereads,3
dcc_eco2,bench_park_full_round_trip_cycles,40
dcc_eco2,bench_park_full_wait_bound_used_percent,1
dcc_eco2,bench_park_full_write_wait_cycles,0
dcc_eco2,bench_park_install_round_0_lookups_before_install,0
dcc_eco2,bench_park_install_round_1_lookups_before_install,0
dcc_eco2,bench_park_install_round_2_lookups_before_install,0
dcc_eco2,bench_park_install_round_3_lookups_before_install,0
dcc_eco2,bench_park_install_rounds,4
dcc_eco2,bench_park_resume_completion_wait_cycles,36
dcc_eco2,bench_park_resume_joins,6
dcc_eco2,bench_park_resume_lookups,1
dcc_eco2,bench_park_resume_other_wait_cycles,6
dcc_eco2,bench_park_resume_parks,6
dcc_eco2,bench_park_resume_rereads,0
dcc_eco2,bench_park_resume_round_trip_cycles,40
dcc_eco2,bench_park_resume_wait_bound_used_percent,0
dcc_eco2,bench_park_resume_write_wait_cycles,87
dcc_eco2,bench_park_resume_writebacks_at_park,6
dcc_eco2,bench_park_resume_writes_checked_at_resume,0
dcc_eco2,bench_park_starve_parks,1
dcc_eco2,bench_park_starve_stream_decisions_max,16
dcc_eco2,bench_park_swap_alternate_completion_wait_cycles,0
dcc_eco2,bench_park_swap_alternate_first_lookups,1
dcc_eco2,bench_park_swap_alternate_parks,25
dcc_eco2,bench_park_swap_alternate_read_beat_gap_max,3
dcc_eco2,bench_park_swap_alternate_rereads,0
dcc_eco2,bench_park_swap_alternate_round_trip_cycles,40
dcc_eco2,bench_park_swap_alternate_second_lookups,1
dcc_eco2,bench_park_swap_alternate_wait_bound_used_percent,1
dcc_eco2,bench_park_swap_alternate_write_wait_cycles,0
dcc_eco2,bench_park_swap_completion_wait_cycles,0
dcc_eco2,bench_park_swap_first_lookups,1
dcc_eco2,bench_park_swap_install_round_0_answers_before_install,15
dcc_eco2,bench_park_swap_install_round_0_held_answers_before_reread,16
dcc_eco2,bench_park_swap_install_round_0_install_after_stop,22
dcc_eco2,bench_park_swap_install_round_0_install_parked,1
dcc_eco2,bench_park_swap_install_round_1_answers_before_install,15
dcc_eco2,bench_park_swap_install_round_1_held_answers_before_reread,16
dcc_eco2,bench_park_swap_install_round_1_install_after_stop,30
dcc_eco2,bench_park_swap_install_round_1_install_parked,1
dcc_eco2,bench_park_swap_install_round_2_answers_before_install,15
dcc_eco2,bench_park_swap_install_round_2_held_answers_before_reread,16
dcc_eco2,bench_park_swap_install_round_2_install_after_stop,31
dcc_eco2,bench_park_swap_install_round_2_install_parked,1
dcc_eco2,bench_park_swap_install_round_3_answers_before_install,15
dcc_eco2,bench_park_swap_install_round_3_held_answers_before_reread,16
dcc_eco2,bench_park_swap_install_round_3_install_after_stop,32
dcc_eco2,bench_park_swap_install_round_3_install_parked,1
dcc_eco2,bench_park_swap_install_round_4_answers_before_install,15
dcc_eco2,bench_park_swap_install_round_4_held_answers_before_reread,16
dcc_eco2,bench_park_swap_install_round_4_install_after_stop,33
dcc_eco2,bench_park_swap_install_round_4_install_parked,0
dcc_eco2,bench_park_swap_install_rounds,4
dcc_eco2,bench_park_swap_parks,2
dcc_eco2,bench_park_swap_read_beat_gap_max,3
dcc_eco2,bench_park_swap_rereads,0
dcc_eco2,bench_park_swap_round_trip_cycles,40
dcc_eco2,bench_park_swap_second_lookups,1
dcc_eco2,bench_park_swap_wait_bound_used_percent,1
dcc_eco2,bench_park_swap_write_wait_cycles,0
dcc_eco2,bench_park_writeback_completion_wait_cycles,45
dcc_eco2,bench_park_writeback_joins,11
dcc_eco2,bench_park_writeback_lookups,1
dcc_eco2,bench_park_writeback_other_wait_cycles,7
dcc_eco2,bench_park_writeback_parks,6
dcc_eco2,bench_park_writeback_rereads,0
dcc_eco2,bench_park_writeback_round_trip_cycles,40
dcc_eco2,bench_park_writeback_wait_bound_used_percent,0
dcc_eco2,bench_park_writeback_write_wait_cycles,103
dcc_eco2,bench_park_writeback_writebacks_at_park,6
dcc_eco2,bench_park_writeback_writes_checked_at_resume,2
dcc_eco2,bench_read_among_two_streams_wait_bound_used_percent,0
dcc_eco2,bench_read_among_two_streams_wait_cycles,55
dcc_eco2,bench_read_among_writes_wait_bound_used_percent,0
dcc_eco2,bench_read_among_writes_wait_cycles,50
dcc_eco2,bench_retries,771
dcc_eco2,bench_same_line_completion_wait_cycles,39
dcc_eco2,bench_same_line_gbps,33.6
dcc_eco2,bench_same_line_other_wait_cycles,8
dcc_eco2,bench_same_line_write_wait_cycles,96
dcc_eco2,bench_snapshot_reset_points,2460
dcc_eco2,bench_wait_bound_used_percent,2
dcc_eco2,bench_write_burst_completion_wait_cycles,45
dcc_eco2,bench_write_burst_gbps,32
dcc_eco2,bench_write_burst_group_cycles,100
dcc_eco2,bench_write_burst_group_cycles_max,100
dcc_eco2,bench_write_burst_group_cycles_min,100
dcc_eco2,bench_write_burst_round_trip_cycles,40
dcc_eco2,bench_write_burst_wait_bound_used_percent,0
dcc_eco2,bench_write_burst_write_wait_cycles,101
dcc_eco2,cell_area_um2,14124.5
dcc_eco2,core_area_um2,37238.5
dcc_eco2,die_area_um2,38084.1
dcc_eco2,excepted_endpoints,1477
dcc_eco2,exceptions,15
dcc_eco2,hold_slack_ns,0.005134
dcc_eco2,max_delays_ns,3
dcc_eco2,period_ns,1
dcc_eco2,power_mw,59.8001
dcc_eco2,setup_slack_ns,0.048773
dcc_eco2,synth_cells,64719
dcc_eco2,timed_endpoints,90902
dcc_eco2,wire_length_um,835601
