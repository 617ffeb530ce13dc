name,figure,value
bafoussam_sched,bench_bursts_accepted,3419
bafoussam_sched,bench_fairness_columns_waited_worst,5
bafoussam_sched,bench_fairness_watched_requests,39
bafoussam_sched,bench_hit_columns_left_out,4
bafoussam_sched,bench_hit_columns_per_100_cycles,50
bafoussam_sched,bench_hit_segments_split_by_refresh,8
bafoussam_sched,bench_idle_activate_mc_cycles,11
bafoussam_sched,bench_idle_activate_samples,12
bafoussam_sched,bench_idle_requests_left_out,0
bafoussam_sched,bench_lines_accepted,11120
bafoussam_sched,bench_lines_issued,11120
bafoussam_sched,bench_lines_lost_to_resets,0
bafoussam_sched,bench_mc_clk_out_shortest_high_ns,3.637
bafoussam_sched,bench_mc_clk_out_shortest_low_ns,3.636
bafoussam_sched,bench_rate_switches,1
bafoussam_sched,bench_refresh_interval_worst_cycles,789
bafoussam_sched,bench_sustained_columns_per_100_cycles_fast,36.54
bafoussam_sched,bench_tags_lost_to_resets,0
bafoussam_sched,bench_workload_fast_from_ns,207048
bafoussam_sched,cell_area_um2,495435
bafoussam_sched,core_area_um2,1.38527e+07
bafoussam_sched,die_area_um2,1.38913e+07
bafoussam_sched,excepted_endpoints,4994
bafoussam_sched,exceptions,30
bafoussam_sched,hold_slack_ns,0.024937
bafoussam_sched,max_delays_ns,57.273
bafoussam_sched,period_ns,7.273
bafoussam_sched,power_mw,358.158
bafoussam_sched,setup_slack_ns,0.066093
bafoussam_sched,synth_cells,13386
bafoussam_sched,timed_endpoints,30173
bafoussam_sched,wire_length_um,3.32106e+06
sched_channel,bench_bursts_accepted,3419
sched_channel,bench_fairness_columns_waited_worst,5
sched_channel,bench_fairness_watched_requests,39
sched_channel,bench_hit_columns_left_out,4
sched_channel,bench_hit_columns_per_100_cycles,50
sched_channel,bench_hit_segments_split_by_refresh,8
sched_channel,bench_idle_activate_mc_cycles,11
sched_channel,bench_idle_activate_samples,12
sched_channel,bench_idle_requests_left_out,0
sched_channel,bench_lines_accepted,11120
sched_channel,bench_lines_issued,11120
sched_channel,bench_lines_lost_to_resets,0
sched_channel,bench_mc_clk_out_shortest_high_ns,3.637
sched_channel,bench_mc_clk_out_shortest_low_ns,3.636
sched_channel,bench_rate_switches,1
sched_channel,bench_refresh_interval_worst_cycles,789
sched_channel,bench_sustained_columns_per_100_cycles_fast,36.54
sched_channel,bench_tags_lost_to_resets,0
sched_channel,bench_workload_fast_from_ns,207048
sched_channel,cell_area_um2,1.29739e+06
sched_channel,core_area_um2,2.15826e+06
sched_channel,die_area_um2,2.17233e+06
sched_channel,excepted_endpoints,13140
sched_channel,exceptions,9
sched_channel,hold_slack_ns,0.01146
sched_channel,max_delays_ns,45
sched_channel,period_ns,7.273
sched_channel,power_mw,80.6108
sched_channel,setup_slack_ns,-2.39062
sched_channel,synth_cells,82386
sched_channel,timed_endpoints,59106
sched_channel,wire_length_um,8.63558e+06
