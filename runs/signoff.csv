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
