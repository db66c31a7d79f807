name,figure,value
bacq_lane,bench_noise_grants,10
bacq_lane,bench_noise_missed_grants,10
bacq_lane,bench_noise_refined_grants,0
bacq_lane,bench_noise_reversed_grants,0
bacq_lane,bench_noise_unjudged_grants,0
bacq_lane,bench_quiet_bad_bursts,0
bacq_lane,bench_quiet_bad_lanes,0
bacq_lane,bench_quiet_bursts,12
bacq_lane,bench_quiet_long_bad_bursts,0
bacq_lane,bench_quiet_long_bad_lanes,0
bacq_lane,bench_quiet_long_bursts,12
bacq_lane,bench_quiet_long_missed_bursts,0
bacq_lane,bench_quiet_long_owed_bursts,12
bacq_lane,bench_quiet_long_owed_missed_bursts,0
bacq_lane,bench_quiet_long_unjudged_bursts,0
bacq_lane,bench_quiet_long_worst_reversal_error,0
bacq_lane,bench_quiet_missed_bursts,0
bacq_lane,bench_quiet_owed_bursts,12
bacq_lane,bench_quiet_owed_missed_bursts,0
bacq_lane,bench_quiet_unjudged_bursts,0
bacq_lane,bench_quiet_worst_reversal_error,0
bacq_lane,bench_refine_latency_cycles,46
bacq_lane,bench_rotation_bad_bursts,0
bacq_lane,bench_rotation_bad_lanes,0
bacq_lane,bench_rotation_bursts,12
bacq_lane,bench_rotation_dc_bad_bursts,0
bacq_lane,bench_rotation_dc_bad_lanes,0
bacq_lane,bench_rotation_dc_bursts,30
bacq_lane,bench_rotation_dc_missed_bursts,14
bacq_lane,bench_rotation_dc_owed_bursts,15
bacq_lane,bench_rotation_dc_owed_missed_bursts,0
bacq_lane,bench_rotation_dc_unjudged_bursts,0
bacq_lane,bench_rotation_dc_worst_reversal_error,0
bacq_lane,bench_rotation_missed_bursts,0
bacq_lane,bench_rotation_owed_bursts,12
bacq_lane,bench_rotation_owed_missed_bursts,0
bacq_lane,bench_rotation_unjudged_bursts,0
bacq_lane,bench_rotation_worst_reversal_error,0
bacq_lane,bench_samples_per_cycle,128
bacq_lane,bench_seed_latency_cycles,9
bacq_lane,cell_area_um2,14014.2
bacq_lane,core_area_um2,18525.6
bacq_lane,die_area_um2,18840.3
bacq_lane,excepted_endpoints,542
bacq_lane,exceptions,12
bacq_lane,hold_slack_ns,0.001248
bacq_lane,max_delays_ns,0.711
bacq_lane,period_ns,0.711111
bacq_lane,power_mw,40.9732
bacq_lane,setup_slack_ns,0.003586
bacq_lane,synth_cells,86312
bacq_lane,timed_endpoints,52222
bacq_lane,wire_length_um,515691
bacq_top,bench_edges_bursts,50
bacq_top,bench_edges_unjudged_bursts,0
bacq_top,bench_edges_wrong_bursts,0
bacq_top,bench_noise_grants,10
bacq_top,bench_noise_missed_grants,10
bacq_top,bench_noise_refined_grants,0
bacq_top,bench_noise_reversed_grants,0
bacq_top,bench_noise_unjudged_grants,0
bacq_top,bench_quiet_bad_bursts,0
bacq_top,bench_quiet_bad_lanes,0
bacq_top,bench_quiet_bursts,12
bacq_top,bench_quiet_long_bad_bursts,0
bacq_top,bench_quiet_long_bad_lanes,0
bacq_top,bench_quiet_long_bursts,12
bacq_top,bench_quiet_long_missed_bursts,0
bacq_top,bench_quiet_long_owed_bursts,12
bacq_top,bench_quiet_long_owed_missed_bursts,0
bacq_top,bench_quiet_long_unjudged_bursts,0
bacq_top,bench_quiet_long_worst_reversal_error,0
bacq_top,bench_quiet_missed_bursts,0
bacq_top,bench_quiet_owed_bursts,12
bacq_top,bench_quiet_owed_missed_bursts,0
bacq_top,bench_quiet_unjudged_bursts,0
bacq_top,bench_quiet_worst_reversal_error,0
bacq_top,bench_refine_latency_cycles,46
bacq_top,bench_rotation_bad_bursts,0
bacq_top,bench_rotation_bad_lanes,0
bacq_top,bench_rotation_bursts,12
bacq_top,bench_rotation_dc_bad_bursts,0
bacq_top,bench_rotation_dc_bad_lanes,0
bacq_top,bench_rotation_dc_bursts,30
bacq_top,bench_rotation_dc_missed_bursts,14
bacq_top,bench_rotation_dc_owed_bursts,15
bacq_top,bench_rotation_dc_owed_missed_bursts,0
bacq_top,bench_rotation_dc_unjudged_bursts,0
bacq_top,bench_rotation_dc_worst_reversal_error,0
bacq_top,bench_rotation_missed_bursts,0
bacq_top,bench_rotation_owed_bursts,12
bacq_top,bench_rotation_owed_missed_bursts,0
bacq_top,bench_rotation_unjudged_bursts,0
bacq_top,bench_rotation_worst_reversal_error,0
bacq_top,bench_samples_per_cycle,128
bacq_top,bench_seed_latency_cycles,9
bacq_top,cell_area_um2,23185.2
bacq_top,core_area_um2,176045
bacq_top,die_area_um2,178319
bacq_top,excepted_endpoints,2509
bacq_top,exceptions,17
bacq_top,hold_slack_ns,0.00702
bacq_top,max_delays_ns,1.261
bacq_top,period_ns,0.711111
bacq_top,power_mw,339.653
bacq_top,setup_slack_ns,0.004265
bacq_top,synth_cells,100365
bacq_top,timed_endpoints,96156
bacq_top,wire_length_um,2.14575e+06
