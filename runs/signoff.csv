name,figure,value
corr_lane,bench_bist_cycles,2573
corr_lane,bench_lane_block_cycles,110
corr_lane,cell_area_um2,151163
corr_lane,core_area_um2,333663
corr_lane,die_area_um2,345199
corr_lane,excepted_endpoints,688
corr_lane,exceptions,7
corr_lane,hold_slack_ns,0.107466
corr_lane,max_delays_ns,50.318
corr_lane,period_ns,7.518
corr_lane,power_mw,6.47722
corr_lane,setup_slack_ns,0.6129
corr_lane,synth_cells,5611
corr_lane,timed_endpoints,11403
corr_lane,wire_length_um,670608
osoyoos_corr,bench_bist_cycles,2573
osoyoos_corr,bench_lane_block_cycles,110
osoyoos_corr,cell_area_um2,345257
osoyoos_corr,core_area_um2,2.77812e+06
osoyoos_corr,die_area_um2,5.7252e+06
osoyoos_corr,excepted_endpoints,2912
osoyoos_corr,exceptions,15
osoyoos_corr,hold_slack_ns,0.140351
osoyoos_corr,max_delays_ns,59.518
osoyoos_corr,period_ns,7.518
osoyoos_corr,power_mw,30.5239
osoyoos_corr,setup_slack_ns,0.362224
osoyoos_corr,synth_cells,13786
osoyoos_corr,timed_endpoints,24959
osoyoos_corr,wire_length_um,1.86645e+06
osoyoos_corr_eco,bench_bist_cycles,2573
osoyoos_corr_eco,bench_lane_block_cycles,110
osoyoos_corr_eco,cell_area_um2,347004
osoyoos_corr_eco,core_area_um2,2.77812e+06
osoyoos_corr_eco,die_area_um2,5.7252e+06
osoyoos_corr_eco,excepted_endpoints,2936
osoyoos_corr_eco,exceptions,15
osoyoos_corr_eco,hold_slack_ns,0.089851
osoyoos_corr_eco,max_delays_ns,59.518
osoyoos_corr_eco,period_ns,7.518
osoyoos_corr_eco,power_mw,30.6245
osoyoos_corr_eco,setup_slack_ns,0.362319
osoyoos_corr_eco,synth_cells,13869
osoyoos_corr_eco,timed_endpoints,25079
osoyoos_corr_eco,wire_length_um,1.87459e+06
osoyoos_corr_metal,bench_bist_cycles,2573
osoyoos_corr_metal,bench_lane_block_cycles,110
osoyoos_corr_metal,cell_area_um2,347004
osoyoos_corr_metal,core_area_um2,2.77812e+06
osoyoos_corr_metal,die_area_um2,5.7252e+06
osoyoos_corr_metal,excepted_endpoints,2936
osoyoos_corr_metal,exceptions,15
osoyoos_corr_metal,hold_slack_ns,0.103921
osoyoos_corr_metal,max_delays_ns,59.518
osoyoos_corr_metal,period_ns,7.518
osoyoos_corr_metal,power_mw,30.6367
osoyoos_corr_metal,setup_slack_ns,0.04114
osoyoos_corr_metal,synth_cells,13980
osoyoos_corr_metal,timed_endpoints,25085
osoyoos_corr_metal,wire_length_um,1.89108e+06
