name,figure,value
calendula,bench_bist_cycles,5138
calendula,bench_latency_cycles,69
calendula,bench_mbins_per_s,26.214
calendula,cell_area_um2,301548
calendula,core_area_um2,4.1194e+06
calendula,die_area_um2,9.4249e+06
calendula,excepted_endpoints,204
calendula,exceptions,13
calendula,hold_slack_ns,0.118395
calendula,max_delays_ns,8.6956
calendula,multicycles,15
calendula,period_ns,8.6956
calendula,power_mw,59.0627
calendula,setup_slack_ns,0.226704
calendula,synth_cells,7207
calendula,timed_endpoints,26366
calendula,wire_length_um,1.71535e+06
calendula_eco,bench_bist_cycles,5138
calendula_eco,bench_latency_cycles,69
calendula_eco,bench_mbins_per_s,26.214
calendula_eco,cell_area_um2,292873
calendula_eco,core_area_um2,4.11615e+06
calendula_eco,die_area_um2,9.4249e+06
calendula_eco,excepted_endpoints,204
calendula_eco,exceptions,13
calendula_eco,hold_slack_ns,0.124179
calendula_eco,max_delays_ns,8.6956
calendula_eco,multicycles,15
calendula_eco,period_ns,8.6956
calendula_eco,power_mw,80.2712
calendula_eco,setup_slack_ns,0.193656
calendula_eco,synth_cells,7155
calendula_eco,timed_endpoints,26366
calendula_eco,wire_length_um,1.74167e+06
calendula_metal,bench_bist_cycles,5138
calendula_metal,bench_latency_cycles,69
calendula_metal,bench_mbins_per_s,26.214
calendula_metal,cell_area_um2,301548
calendula_metal,core_area_um2,4.1194e+06
calendula_metal,die_area_um2,9.4249e+06
calendula_metal,excepted_endpoints,204
calendula_metal,exceptions,13
calendula_metal,hold_slack_ns,0.118395
calendula_metal,max_delays_ns,8.6956
calendula_metal,multicycles,15
calendula_metal,period_ns,8.6956
calendula_metal,power_mw,59.0627
calendula_metal,setup_slack_ns,0.226704
calendula_metal,synth_cells,7161
calendula_metal,timed_endpoints,26366
calendula_metal,wire_length_um,1.71535e+06
tracker_lane,bench_mphasors_per_s,20.162
tracker_lane,bench_pass_cycles,5182
tracker_lane,cell_area_um2,512954
tracker_lane,core_area_um2,1.04656e+06
tracker_lane,die_area_um2,1.773e+06
tracker_lane,excepted_endpoints,0
tracker_lane,exceptions,5
tracker_lane,hold_slack_ns,0.053048
tracker_lane,period_ns,8.6956
tracker_lane,power_mw,19.2487
tracker_lane,setup_slack_ns,1.35932
tracker_lane,synth_cells,21738
tracker_lane,timed_endpoints,30774
tracker_lane,wire_length_um,2.12129e+06
tracker_lane_metal,bench_mphasors_per_s,20.162
tracker_lane_metal,bench_pass_cycles,5182
tracker_lane_metal,cell_area_um2,512954
tracker_lane_metal,core_area_um2,1.04656e+06
tracker_lane_metal,die_area_um2,1.773e+06
tracker_lane_metal,excepted_endpoints,0
tracker_lane_metal,exceptions,5
tracker_lane_metal,hold_slack_ns,0.053048
tracker_lane_metal,period_ns,8.6956
tracker_lane_metal,power_mw,19.2488
tracker_lane_metal,setup_slack_ns,1.35932
tracker_lane_metal,synth_cells,21738
tracker_lane_metal,timed_endpoints,30774
tracker_lane_metal,wire_length_um,2.1213e+06
