name,figure,value
bnr,bench_cycles,35263
bnr,bench_latency_slack_cycles,303
bnr,bench_quads_per_cycle,1
bnr,bench_traffic_end_ns,263448
bnr,bench_traffic_start_ns,65926.4
bnr,cell_area_um2,1.35947e+06
bnr,core_area_um2,3.46873e+06
bnr,die_area_um2,3.55228e+06
bnr,excepted_endpoints,11920
bnr,exceptions,13
bnr,frame_rate_fps,105.611
bnr,hold_slack_ns,0.043194
bnr,max_delays_ns,127.15
bnr,period_ns,7.575
bnr,power_mw,106.958
bnr,setup_slack_ns,0.612687
bnr,synth_cells,55152
bnr,timed_endpoints,62018
bnr,wire_length_um,4.78146e+06
bnr_150,bench_cycles,36460
bnr_150,bench_latency_slack_cycles,303
bnr_150,bench_quads_per_cycle,1
bnr_150,bench_traffic_end_ns,239567
bnr_150,bench_traffic_start_ns,65927.3
bnr_150,cell_area_um2,1.36106e+06
bnr_150,core_area_um2,3.46873e+06
bnr_150,die_area_um2,3.55228e+06
bnr_150,excepted_endpoints,11920
bnr_150,exceptions,13
bnr_150,frame_rate_fps,120.12
bnr_150,grade150_frame_rate_fps,120.12
bnr_150,hold_slack_ns,0.065431
bnr_150,max_delays_ns,125.32
bnr_150,period_ns,6.66
bnr_150,power_mw,120.352
bnr_150,setup_slack_ns,0.116638
bnr_150,synth_cells,55152
bnr_150,timed_endpoints,62018
bnr_150,wire_length_um,4.77632e+06
bnr_150_b,bench_cycles,36460
bnr_150_b,bench_latency_slack_cycles,303
bnr_150_b,bench_quads_per_cycle,1
bnr_150_b,bench_traffic_end_ns,239567
bnr_150_b,bench_traffic_start_ns,65927.3
bnr_150_b,cell_area_um2,1.36109e+06
bnr_150_b,core_area_um2,3.46873e+06
bnr_150_b,die_area_um2,3.55228e+06
bnr_150_b,excepted_endpoints,11920
bnr_150_b,exceptions,13
bnr_150_b,frame_rate_fps,120.12
bnr_150_b,grade150_frame_rate_fps,120.12
bnr_150_b,hold_slack_ns,0.06543
bnr_150_b,max_delays_ns,125.32
bnr_150_b,period_ns,6.66
bnr_150_b,power_mw,120.352
bnr_150_b,setup_slack_ns,0.116634
bnr_150_b,synth_cells,55154
bnr_150_b,timed_endpoints,62018
bnr_150_b,wire_length_um,4.77679e+06
bnr_b,bench_cycles,35263
bnr_b,bench_latency_slack_cycles,303
bnr_b,bench_quads_per_cycle,1
bnr_b,bench_traffic_end_ns,263448
bnr_b,bench_traffic_start_ns,65926.4
bnr_b,cell_area_um2,1.3595e+06
bnr_b,core_area_um2,3.46873e+06
bnr_b,die_area_um2,3.55228e+06
bnr_b,excepted_endpoints,11920
bnr_b,exceptions,13
bnr_b,frame_rate_fps,105.611
bnr_b,hold_slack_ns,0.043194
bnr_b,max_delays_ns,127.15
bnr_b,period_ns,7.575
bnr_b,power_mw,106.959
bnr_b,setup_slack_ns,0.612937
bnr_b,synth_cells,55154
bnr_b,timed_endpoints,62018
bnr_b,wire_length_um,4.78193e+06
bnr_eco,bench_cycles,35592
bnr_eco,bench_latency_slack_cycles,303
bnr_eco,bench_quads_per_cycle,1
bnr_eco,bench_traffic_end_ns,256252
bnr_eco,bench_traffic_start_ns,65926.3
bnr_eco,cell_area_um2,1.36627e+06
bnr_eco,core_area_um2,3.46873e+06
bnr_eco,die_area_um2,3.55228e+06
bnr_eco,eco_frame_rate_fps,109.589
bnr_eco,excepted_endpoints,11920
bnr_eco,exceptions,13
bnr_eco,frame_rate_fps,109.589
bnr_eco,hold_slack_ns,0.101893
bnr_eco,max_delays_ns,126.6
bnr_eco,period_ns,7.3
bnr_eco,power_mw,110.749
bnr_eco,setup_slack_ns,0.338688
bnr_eco,synth_cells,55152
bnr_eco,timed_endpoints,62018
bnr_eco,wire_length_um,4.7908e+06
bnr_eco_b,bench_cycles,35592
bnr_eco_b,bench_latency_slack_cycles,303
bnr_eco_b,bench_quads_per_cycle,1
bnr_eco_b,bench_traffic_end_ns,256252
bnr_eco_b,bench_traffic_start_ns,65926.3
bnr_eco_b,cell_area_um2,1.3663e+06
bnr_eco_b,core_area_um2,3.46873e+06
bnr_eco_b,die_area_um2,3.55228e+06
bnr_eco_b,eco_frame_rate_fps,109.589
bnr_eco_b,excepted_endpoints,11920
bnr_eco_b,exceptions,13
bnr_eco_b,frame_rate_fps,109.589
bnr_eco_b,hold_slack_ns,0.101893
bnr_eco_b,max_delays_ns,126.6
bnr_eco_b,period_ns,7.3
bnr_eco_b,power_mw,110.749
bnr_eco_b,setup_slack_ns,0.338688
bnr_eco_b,synth_cells,55154
bnr_eco_b,timed_endpoints,62018
bnr_eco_b,wire_length_um,4.79127e+06
bnr_lp,bench_cycles,35681
bnr_lp,bench_latency_slack_cycles,302
bnr_lp,bench_quads_per_cycle,1
bnr_lp,bench_traffic_end_ns,256902
bnr_lp,bench_traffic_start_ns,66568.7
bnr_lp,cell_area_um2,1.37331e+06
bnr_lp,core_area_um2,3.46873e+06
bnr_lp,die_area_um2,3.55228e+06
bnr_lp,excepted_endpoints,12026
bnr_lp,exceptions,13
bnr_lp,frame_rate_fps,109.589
bnr_lp,hold_slack_ns,0.036173
bnr_lp,max_delays_ns,126.6
bnr_lp,period_ns,7.3
bnr_lp,power_mw,107.791
bnr_lp,setup_slack_ns,0.209503
bnr_lp,synth_cells,53068
bnr_lp,timed_endpoints,63248
bnr_lp,wire_length_um,4.76135e+06
bnr_mbist,bench_cycles,41309
bnr_mbist,bench_latency_slack_cycles,302
bnr_mbist,bench_mbist_cycles,5129
bnr_mbist,bench_mbist_end_ns,297920
bnr_mbist,bench_mbist_start_ns,260479
bnr_mbist,bench_quads_per_cycle,1
bnr_mbist,bench_traffic_end_ns,256902
bnr_mbist,bench_traffic_start_ns,66568.7
bnr_mbist,cell_area_um2,1.41457e+06
bnr_mbist,core_area_um2,3.46873e+06
bnr_mbist,die_area_um2,3.55228e+06
bnr_mbist,excepted_endpoints,12400
bnr_mbist,exceptions,13
bnr_mbist,frame_rate_fps,109.589
bnr_mbist,hold_slack_ns,0.034507
bnr_mbist,max_delays_ns,126.6
bnr_mbist,period_ns,7.3
bnr_mbist,power_mw,108.379
bnr_mbist,setup_slack_ns,0.209461
bnr_mbist,synth_cells,56119
bnr_mbist,timed_endpoints,64384
bnr_mbist,wire_length_um,4.82726e+06
bnr_retain,bench_cycles,35349
bnr_retain,bench_latency_slack_cycles,302
bnr_retain,bench_quads_per_cycle,1
bnr_retain,bench_traffic_end_ns,264099
bnr_retain,bench_traffic_start_ns,66570.3
bnr_retain,cell_area_um2,1.39123e+06
bnr_retain,core_area_um2,3.46873e+06
bnr_retain,die_area_um2,3.55228e+06
bnr_retain,excepted_endpoints,12026
bnr_retain,exceptions,13
bnr_retain,frame_rate_fps,105.611
bnr_retain,hold_slack_ns,0.060259
bnr_retain,max_delays_ns,127.15
bnr_retain,period_ns,7.575
bnr_retain,power_mw,109.487
bnr_retain,setup_slack_ns,0.346334
bnr_retain,synth_cells,57028
bnr_retain,timed_endpoints,62992
bnr_retain,wire_length_um,5.06042e+06
bnr_retain_eco,bench_cycles,35681
bnr_retain_eco,bench_latency_slack_cycles,302
bnr_retain_eco,bench_quads_per_cycle,1
bnr_retain_eco,bench_traffic_end_ns,256902
bnr_retain_eco,bench_traffic_start_ns,66568.7
bnr_retain_eco,cell_area_um2,1.39123e+06
bnr_retain_eco,core_area_um2,3.46873e+06
bnr_retain_eco,die_area_um2,3.55228e+06
bnr_retain_eco,eco_frame_rate_fps,109.589
bnr_retain_eco,excepted_endpoints,12026
bnr_retain_eco,exceptions,13
bnr_retain_eco,frame_rate_fps,109.589
bnr_retain_eco,hold_slack_ns,0.060259
bnr_retain_eco,max_delays_ns,126.6
bnr_retain_eco,period_ns,7.3
bnr_retain_eco,power_mw,113.26
bnr_retain_eco,setup_slack_ns,0.071333
bnr_retain_eco,synth_cells,57028
bnr_retain_eco,timed_endpoints,62992
bnr_retain_eco,wire_length_um,5.06042e+06
bnr_square,bench_cycles,35592
bnr_square,bench_latency_slack_cycles,303
bnr_square,bench_quads_per_cycle,1
bnr_square,bench_traffic_end_ns,256252
bnr_square,bench_traffic_start_ns,65926.3
bnr_square,cell_area_um2,1.35832e+06
bnr_square,core_area_um2,3.46183e+06
bnr_square,die_area_um2,3.542e+06
bnr_square,excepted_endpoints,11920
bnr_square,exceptions,13
bnr_square,frame_rate_fps,109.589
bnr_square,hold_slack_ns,0.065923
bnr_square,max_delays_ns,126.6
bnr_square,period_ns,7.3
bnr_square,power_mw,108.413
bnr_square,setup_slack_ns,1.19262
bnr_square,synth_cells,55519
bnr_square,timed_endpoints,62018
bnr_square,wire_length_um,4.09632e+06
