name,figure,value
calendula,bench_bist_cycles,5140
calendula,bench_latency_cycles,69
calendula,bench_mbins_per_s,26.214
calendula,cell_area_um2,304759
calendula,core_area_um2,4.1194e+06
calendula,die_area_um2,9.4249e+06
calendula,excepted_endpoints,204
calendula,exceptions,13
calendula,hold_slack_ns,0.101664
calendula,max_delays_ns,8.6956
calendula,multicycles,15
calendula,period_ns,8.6956
calendula,power_mw,59.7202
calendula,setup_slack_ns,0.379599
calendula,synth_cells,7174
calendula,timed_endpoints,26374
calendula,wire_length_um,1.85752e+06
calendula_130,bench_bist_cycles,5140
calendula_130,bench_latency_cycles,69
calendula_130,bench_mbins_per_s,26.214
calendula_130,cell_area_um2,304759
calendula_130,core_area_um2,4.1194e+06
calendula_130,die_area_um2,9.4249e+06
calendula_130,excepted_endpoints,204
calendula_130,exceptions,13
calendula_130,hold_slack_ns,0.101664
calendula_130,max_delays_ns,7.6923
calendula_130,multicycles,15
calendula_130,period_ns,7.6923
calendula_130,power_mw,66.7065
calendula_130,setup_slack_ns,0.379599
calendula_130,synth_cells,7174
calendula_130,timed_endpoints,26374
calendula_130,wire_length_um,1.85752e+06
tracker_lane,bench_mphasors_per_s,20.162
tracker_lane,bench_pass_cycles,5182
tracker_lane,cell_area_um2,513263
tracker_lane,core_area_um2,1.04656e+06
tracker_lane,die_area_um2,1.773e+06
tracker_lane,excepted_endpoints,0
tracker_lane,exceptions,5
tracker_lane,hold_slack_ns,0.054466
tracker_lane,period_ns,8.6956
tracker_lane,power_mw,19.5369
tracker_lane,setup_slack_ns,1.48858
tracker_lane,synth_cells,22080
tracker_lane,timed_endpoints,30774
tracker_lane,wire_length_um,2.08602e+06
tracker_lane_130,bench_mphasors_per_s,22.792
tracker_lane_130,bench_pass_cycles,5182
tracker_lane_130,cell_area_um2,513263
tracker_lane_130,core_area_um2,1.04656e+06
tracker_lane_130,die_area_um2,1.773e+06
tracker_lane_130,excepted_endpoints,0
tracker_lane_130,exceptions,5
tracker_lane_130,hold_slack_ns,0.054466
tracker_lane_130,period_ns,7.6923
tracker_lane_130,power_mw,22.0859
tracker_lane_130,setup_slack_ns,0.637068
tracker_lane_130,synth_cells,22080
tracker_lane_130,timed_endpoints,30774
tracker_lane_130,wire_length_um,2.08602e+06
