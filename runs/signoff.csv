name,figure,value
corr_lane,bench_bist_cycles,2573
corr_lane,bench_lane_block_cycles,110
corr_lane,cell_area_um2,146319
corr_lane,core_area_um2,333663
corr_lane,die_area_um2,345199
corr_lane,excepted_endpoints,448
corr_lane,exceptions,6
corr_lane,hold_slack_ns,0.105897
corr_lane,max_delays_ns,47.518
corr_lane,period_ns,7.518
corr_lane,power_mw,6.21222
corr_lane,setup_slack_ns,0.713221
corr_lane,synth_cells,5611
corr_lane,timed_endpoints,11340
corr_lane,wire_length_um,631317
