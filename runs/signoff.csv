name,figure,value
bacq_lane,bench_refine_latency_cycles,46
bacq_lane,bench_samples_per_cycle,128
bacq_lane,bench_seed_latency_cycles,9
bacq_lane,cell_area_um2,11580.1
bacq_lane,core_area_um2,18525.6
bacq_lane,die_area_um2,18840.3
bacq_lane,excepted_endpoints,542
bacq_lane,exceptions,12
bacq_lane,hold_slack_ns,0.004663
bacq_lane,max_delays_ns,0.711
bacq_lane,period_ns,0.711111
bacq_lane,power_mw,32.7016
bacq_lane,setup_slack_ns,0.011645
bacq_lane,synth_cells,69258
bacq_lane,timed_endpoints,47142
bacq_lane,wire_length_um,375208
bacq_top,bench_refine_latency_cycles,46
bacq_top,bench_samples_per_cycle,128
bacq_top,bench_seed_latency_cycles,9
bacq_top,cell_area_um2,22413.2
bacq_top,core_area_um2,176045
bacq_top,die_area_um2,178319
bacq_top,excepted_endpoints,2509
bacq_top,exceptions,17
bacq_top,hold_slack_ns,0.007164
bacq_top,max_delays_ns,1.261
bacq_top,period_ns,0.711111
bacq_top,power_mw,305.467
bacq_top,setup_slack_ns,0.00105
bacq_top,synth_cells,101421
bacq_top,timed_endpoints,95864
bacq_top,wire_length_um,2.10946e+06
