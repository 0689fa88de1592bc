name,figure,value
huaraz_sch,bench_cycles,5576
huaraz_sch,bench_cycles_before_slow_read_completes,17
huaraz_sch,bench_engine_blocked_cycles,839
huaraz_sch,bench_filter_results_per_cycle,0.4444
huaraz_sch,bench_grant_rate,1
huaraz_sch,bench_grant_rate_ch0,1
huaraz_sch,bench_grant_rate_ch1,1
huaraz_sch,bench_hit_after_misses,6
huaraz_sch,bench_idle_end_ns,3958.9
huaraz_sch,bench_idle_start_ns,625.9
huaraz_sch,bench_kernel_grants_before_slow_read_completes,16
huaraz_sch,bench_kernel_grants_in_12_cycles_after_slow_read,9
huaraz_sch,bench_kernel_grants_rate16_per_2000,125
huaraz_sch,bench_kernel_rotation_rate,1
huaraz_sch,bench_kernel_share_ch0,0.562
huaraz_sch,bench_kernel_share_ch1,0.543
huaraz_sch,bench_load_end_ns,4507
huaraz_sch,bench_load_start_ns,1174
huaraz_sch,bench_middle_average,143
huaraz_sch,bench_middle_rate,84
huaraz_sch,bench_random_bank_rate,1
huaraz_sch,bench_recovered_average,0
huaraz_sch,bench_recovered_rate,256
huaraz_sch,bench_rotation_rate,1
huaraz_sch,bench_starvation_wait_commands_limit1,13
huaraz_sch,bench_starvation_wait_commands_limit8,20
huaraz_sch,bench_throttled_average,424
huaraz_sch,bench_throttled_kernel_grants_per_500,41
huaraz_sch,bench_throttled_rate,8
huaraz_sch,cell_area_um2,12754.6
huaraz_sch,core_area_um2,37326.7
huaraz_sch,die_area_um2,39060.4
huaraz_sch,excepted_endpoints,120
huaraz_sch,exceptions,8
huaraz_sch,hold_slack_ns,0.009761
huaraz_sch,max_delays_ns,1
huaraz_sch,period_ns,1.1111
huaraz_sch,power_mw,136.01
huaraz_sch,setup_slack_ns,0.038708
huaraz_sch,synth_cells,76848
huaraz_sch,timed_endpoints,65164
huaraz_sch,wire_length_um,792067
huaraz_sch_8000,bench_cycles,5526
huaraz_sch_8000,bench_cycles_before_slow_read_completes,20
huaraz_sch_8000,bench_engine_blocked_cycles,822
huaraz_sch_8000,bench_filter_results_per_cycle,0.4545
huaraz_sch_8000,bench_grant_rate,1
huaraz_sch_8000,bench_grant_rate_ch0,1
huaraz_sch_8000,bench_grant_rate_ch1,1
huaraz_sch_8000,bench_hit_after_misses,6
huaraz_sch_8000,bench_idle_end_ns,3562.4
huaraz_sch_8000,bench_idle_start_ns,562.4
huaraz_sch_8000,bench_kernel_grants_before_slow_read_completes,19
huaraz_sch_8000,bench_kernel_grants_in_12_cycles_after_slow_read,9
huaraz_sch_8000,bench_kernel_grants_rate16_per_2000,125
huaraz_sch_8000,bench_kernel_rotation_rate,1.0025
huaraz_sch_8000,bench_kernel_share_ch0,0.569
huaraz_sch_8000,bench_kernel_share_ch1,0.5463
huaraz_sch_8000,bench_load_end_ns,4003.8
huaraz_sch_8000,bench_load_start_ns,1003.8
huaraz_sch_8000,bench_middle_average,142
huaraz_sch_8000,bench_middle_rate,88
huaraz_sch_8000,bench_random_bank_rate,1
huaraz_sch_8000,bench_recovered_average,0
huaraz_sch_8000,bench_recovered_rate,256
huaraz_sch_8000,bench_rotation_rate,1
huaraz_sch_8000,bench_starvation_wait_commands_limit1,13
huaraz_sch_8000,bench_starvation_wait_commands_limit8,20
huaraz_sch_8000,bench_stats_ch0_grants,1032
huaraz_sch_8000,bench_stats_ch0_hits,276
huaraz_sch_8000,bench_stats_ch1_grants,986
huaraz_sch_8000,bench_stats_ch1_hits,582
huaraz_sch_8000,bench_stats_same_cycle_hits,6
huaraz_sch_8000,bench_stats_same_cycle_misses,10
huaraz_sch_8000,bench_throttled_average,426
huaraz_sch_8000,bench_throttled_kernel_grants_per_500,35
huaraz_sch_8000,bench_throttled_rate,8
huaraz_sch_8000,cell_area_um2,12785
huaraz_sch_8000,core_area_um2,37326.7
huaraz_sch_8000,die_area_um2,39060.4
huaraz_sch_8000,excepted_endpoints,120
huaraz_sch_8000,exceptions,7
huaraz_sch_8000,hold_slack_ns,0.009284
huaraz_sch_8000,max_delays_ns,1
huaraz_sch_8000,period_ns,1
huaraz_sch_8000,power_mw,150.626
huaraz_sch_8000,setup_slack_ns,0.035134
huaraz_sch_8000,synth_cells,77851
huaraz_sch_8000,timed_endpoints,80541
huaraz_sch_8000,wire_length_um,826255
huaraz_sch_8000_a1,bench_cycles,5526
huaraz_sch_8000_a1,bench_cycles_before_slow_read_completes,18
huaraz_sch_8000_a1,bench_engine_blocked_cycles,828
huaraz_sch_8000_a1,bench_filter_results_per_cycle,0.4444
huaraz_sch_8000_a1,bench_grant_rate,1
huaraz_sch_8000_a1,bench_grant_rate_ch0,1
huaraz_sch_8000_a1,bench_grant_rate_ch1,1
huaraz_sch_8000_a1,bench_hit_after_misses,6
huaraz_sch_8000_a1,bench_idle_end_ns,3562.4
huaraz_sch_8000_a1,bench_idle_start_ns,562.4
huaraz_sch_8000_a1,bench_kernel_grants_before_slow_read_completes,17
huaraz_sch_8000_a1,bench_kernel_grants_in_12_cycles_after_slow_read,9
huaraz_sch_8000_a1,bench_kernel_grants_rate16_per_2000,125
huaraz_sch_8000_a1,bench_kernel_rotation_rate,1.0025
huaraz_sch_8000_a1,bench_kernel_share_ch0,0.569
huaraz_sch_8000_a1,bench_kernel_share_ch1,0.5463
huaraz_sch_8000_a1,bench_load_end_ns,4003.8
huaraz_sch_8000_a1,bench_load_start_ns,1003.8
huaraz_sch_8000_a1,bench_middle_average,142
huaraz_sch_8000_a1,bench_middle_rate,88
huaraz_sch_8000_a1,bench_random_bank_rate,1
huaraz_sch_8000_a1,bench_recovered_average,0
huaraz_sch_8000_a1,bench_recovered_rate,256
huaraz_sch_8000_a1,bench_rotation_rate,1
huaraz_sch_8000_a1,bench_starvation_wait_commands_limit1,13
huaraz_sch_8000_a1,bench_starvation_wait_commands_limit8,20
huaraz_sch_8000_a1,bench_stats_ch0_grants,1032
huaraz_sch_8000_a1,bench_stats_ch0_hits,276
huaraz_sch_8000_a1,bench_stats_ch1_grants,986
huaraz_sch_8000_a1,bench_stats_ch1_hits,582
huaraz_sch_8000_a1,bench_stats_same_cycle_hits,6
huaraz_sch_8000_a1,bench_stats_same_cycle_misses,10
huaraz_sch_8000_a1,bench_throttled_average,429
huaraz_sch_8000_a1,bench_throttled_kernel_grants_per_500,34
huaraz_sch_8000_a1,bench_throttled_rate,8
huaraz_sch_8000_a1,bench_window_average_high,207
huaraz_sch_8000_a1,bench_window_average_low,207
huaraz_sch_8000_a1,bench_window_kernel_rate_ch1,1.0008
huaraz_sch_8000_a1,bench_window_rate_low,256
huaraz_sch_8000_a1,bench_window_read_latency,219.14
huaraz_sch_8000_a1,cell_area_um2,12785
huaraz_sch_8000_a1,core_area_um2,37326.7
huaraz_sch_8000_a1,die_area_um2,39060.4
huaraz_sch_8000_a1,excepted_endpoints,120
huaraz_sch_8000_a1,exceptions,7
huaraz_sch_8000_a1,hold_slack_ns,0.009263
huaraz_sch_8000_a1,max_delays_ns,1
huaraz_sch_8000_a1,period_ns,1
huaraz_sch_8000_a1,power_mw,150.628
huaraz_sch_8000_a1,setup_slack_ns,0.03546
huaraz_sch_8000_a1,synth_cells,78410
huaraz_sch_8000_a1,timed_endpoints,80541
huaraz_sch_8000_a1,wire_length_um,826609
huaraz_sch_8000_b0,bench_cycles,5526
huaraz_sch_8000_b0,bench_cycles_before_slow_read_completes,18
huaraz_sch_8000_b0,bench_engine_blocked_cycles,828
huaraz_sch_8000_b0,bench_filter_results_per_cycle,0.4444
huaraz_sch_8000_b0,bench_grant_rate,1
huaraz_sch_8000_b0,bench_grant_rate_ch0,1
huaraz_sch_8000_b0,bench_grant_rate_ch1,1
huaraz_sch_8000_b0,bench_hit_after_misses,6
huaraz_sch_8000_b0,bench_idle_end_ns,3562.4
huaraz_sch_8000_b0,bench_idle_start_ns,562.4
huaraz_sch_8000_b0,bench_kernel_grants_before_slow_read_completes,17
huaraz_sch_8000_b0,bench_kernel_grants_in_12_cycles_after_slow_read,9
huaraz_sch_8000_b0,bench_kernel_grants_rate16_per_2000,125
huaraz_sch_8000_b0,bench_kernel_rotation_rate,1
huaraz_sch_8000_b0,bench_kernel_share_ch0,0.569
huaraz_sch_8000_b0,bench_kernel_share_ch1,0.5463
huaraz_sch_8000_b0,bench_load_end_ns,4003.8
huaraz_sch_8000_b0,bench_load_start_ns,1003.8
huaraz_sch_8000_b0,bench_middle_average,142
huaraz_sch_8000_b0,bench_middle_rate,88
huaraz_sch_8000_b0,bench_random_bank_rate,1
huaraz_sch_8000_b0,bench_recovered_average,0
huaraz_sch_8000_b0,bench_recovered_rate,256
huaraz_sch_8000_b0,bench_rotation_rate,1
huaraz_sch_8000_b0,bench_starvation_wait_commands_limit1,13
huaraz_sch_8000_b0,bench_starvation_wait_commands_limit8,20
huaraz_sch_8000_b0,bench_stats_ch0_grants,1032
huaraz_sch_8000_b0,bench_stats_ch0_hits,276
huaraz_sch_8000_b0,bench_stats_ch1_grants,986
huaraz_sch_8000_b0,bench_stats_ch1_hits,582
huaraz_sch_8000_b0,bench_stats_same_cycle_hits,6
huaraz_sch_8000_b0,bench_stats_same_cycle_misses,10
huaraz_sch_8000_b0,bench_throttled_average,429
huaraz_sch_8000_b0,bench_throttled_kernel_grants_per_500,34
huaraz_sch_8000_b0,bench_throttled_rate,8
huaraz_sch_8000_b0,bench_window_average_high,207
huaraz_sch_8000_b0,bench_window_average_low,207
huaraz_sch_8000_b0,bench_window_kernel_rate_ch1,1.0008
huaraz_sch_8000_b0,bench_window_rate_low,256
huaraz_sch_8000_b0,bench_window_read_latency,219.14
huaraz_sch_8000_b0,cell_area_um2,13015
huaraz_sch_8000_b0,core_area_um2,37326.7
huaraz_sch_8000_b0,die_area_um2,39060.4
huaraz_sch_8000_b0,excepted_endpoints,120
huaraz_sch_8000_b0,exceptions,7
huaraz_sch_8000_b0,hold_slack_ns,0.009533
huaraz_sch_8000_b0,max_delays_ns,1
huaraz_sch_8000_b0,period_ns,1
huaraz_sch_8000_b0,power_mw,144.582
huaraz_sch_8000_b0,setup_slack_ns,0.051271
huaraz_sch_8000_b0,standard_cell_power_mw,32.2023
huaraz_sch_8000_b0,synth_cells,78383
huaraz_sch_8000_b0,timed_endpoints,81585
huaraz_sch_8000_b0,wire_length_um,827386
huaraz_sch_stats,bench_cycles,5576
huaraz_sch_stats,bench_cycles_before_slow_read_completes,17
huaraz_sch_stats,bench_engine_blocked_cycles,839
huaraz_sch_stats,bench_filter_results_per_cycle,0.4444
huaraz_sch_stats,bench_grant_rate,1
huaraz_sch_stats,bench_grant_rate_ch0,1
huaraz_sch_stats,bench_grant_rate_ch1,1
huaraz_sch_stats,bench_hit_after_misses,6
huaraz_sch_stats,bench_idle_end_ns,3958.9
huaraz_sch_stats,bench_idle_start_ns,625.9
huaraz_sch_stats,bench_kernel_grants_before_slow_read_completes,16
huaraz_sch_stats,bench_kernel_grants_in_12_cycles_after_slow_read,9
huaraz_sch_stats,bench_kernel_grants_rate16_per_2000,125
huaraz_sch_stats,bench_kernel_rotation_rate,1
huaraz_sch_stats,bench_kernel_share_ch0,0.562
huaraz_sch_stats,bench_kernel_share_ch1,0.543
huaraz_sch_stats,bench_load_end_ns,4507
huaraz_sch_stats,bench_load_start_ns,1174
huaraz_sch_stats,bench_middle_average,143
huaraz_sch_stats,bench_middle_rate,84
huaraz_sch_stats,bench_random_bank_rate,1
huaraz_sch_stats,bench_recovered_average,0
huaraz_sch_stats,bench_recovered_rate,256
huaraz_sch_stats,bench_rotation_rate,1
huaraz_sch_stats,bench_starvation_wait_commands_limit1,13
huaraz_sch_stats,bench_starvation_wait_commands_limit8,20
huaraz_sch_stats,bench_stats_ch0_grants,1032
huaraz_sch_stats,bench_stats_ch0_hits,271
huaraz_sch_stats,bench_stats_ch1_grants,986
huaraz_sch_stats,bench_stats_ch1_hits,583
huaraz_sch_stats,bench_stats_same_cycle_hits,6
huaraz_sch_stats,bench_stats_same_cycle_misses,10
huaraz_sch_stats,bench_throttled_average,424
huaraz_sch_stats,bench_throttled_kernel_grants_per_500,41
huaraz_sch_stats,bench_throttled_rate,8
huaraz_sch_stats,cell_area_um2,12884.3
huaraz_sch_stats,core_area_um2,37326.7
huaraz_sch_stats,die_area_um2,39060.4
huaraz_sch_stats,excepted_endpoints,120
huaraz_sch_stats,exceptions,8
huaraz_sch_stats,hold_slack_ns,0.009683
huaraz_sch_stats,max_delays_ns,1
huaraz_sch_stats,period_ns,1.1111
huaraz_sch_stats,power_mw,136.405
huaraz_sch_stats,setup_slack_ns,0.038067
huaraz_sch_stats,synth_cells,77479
huaraz_sch_stats,timed_endpoints,65724
huaraz_sch_stats,wire_length_um,822492
