name,figure,value
norm_lane,bench_cycles,8603
norm_lane,bench_events_per_kcycle,2000
norm_lane,bench_wake_accept_cycles,1
norm_lane,bench_wake_event_cycles,18
norm_lane,cell_area_um2,4113.3
norm_lane,core_area_um2,15339.1
norm_lane,die_area_um2,15956.4
norm_lane,excepted_endpoints,0
norm_lane,exceptions,2
norm_lane,hold_slack_ns,0.00773
norm_lane,period_ns,1
norm_lane,power_mw,34.0202
norm_lane,setup_slack_ns,0.029769
norm_lane,synth_cells,23625
norm_lane,timed_endpoints,22750
norm_lane,wire_length_um,183242
norm_top,bench_cycles,8603
norm_top,bench_events_per_kcycle,2000
norm_top,bench_wake_accept_cycles,1
norm_top,bench_wake_event_cycles,18
norm_top,cell_area_um2,5940.75
norm_top,core_area_um2,174179
norm_top,die_area_um2,176160
norm_top,excepted_endpoints,648
norm_top,exceptions,9
norm_top,hold_slack_ns,0.006392
norm_top,max_delays_ns,1
norm_top,period_ns,1
norm_top,power_mw,283.655
norm_top,setup_slack_ns,0.010188
norm_top,synth_cells,27450
norm_top,timed_endpoints,36102
norm_top,wire_length_um,663962
