name,figure,value
vpe_lane,bench_mac_cells,4
vpe_lane,bench_tone_interval_cycles,1
vpe_lane,bench_update_interval_cycles,12
vpe_lane,bench_vector_latency_cycles,16
vpe_lane,bench_window_end_ns,13362.9
vpe_lane,bench_window_start_ns,338.3
vpe_lane,cell_area_um2,13183.1
vpe_lane,core_area_um2,32030.5
vpe_lane,die_area_um2,32922.3
vpe_lane,excepted_endpoints,0
vpe_lane,exceptions,1
vpe_lane,hold_slack_ns,0.00219
vpe_lane,period_ns,0.889
vpe_lane,power_mw,20.72
vpe_lane,setup_slack_ns,-0.020124
vpe_lane,synth_cells,93396
vpe_lane,timed_endpoints,66041
vpe_lane,wire_length_um,542063
vpe_top,bench_mac_cells,4
vpe_top,bench_tone_interval_cycles,1
vpe_top,bench_update_interval_cycles,12
vpe_top,bench_vector_latency_cycles,16
vpe_top,bench_window_end_ns,13362.9
vpe_top,bench_window_start_ns,338.3
vpe_top,cell_area_um2,6485.2
vpe_top,core_area_um2,165465
vpe_top,die_area_um2,169716
vpe_top,excepted_endpoints,962
vpe_top,exceptions,10
vpe_top,hold_slack_ns,-0.052602
vpe_top,max_delays_ns,0.889
vpe_top,multicycles,2
vpe_top,period_ns,0.889
vpe_top,power_mw,18.1876
vpe_top,setup_slack_ns,-0.196433
vpe_top,synth_cells,30753
vpe_top,timed_endpoints,42153
vpe_top,tone_interval_times_mac_cells,4
vpe_top,update_interval_times_mac_cells,48
vpe_top,wire_length_um,490352
