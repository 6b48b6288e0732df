name,figure,value
kanjira_doa,bench_coefficient_latency,5
kanjira_doa,bench_detection_cycles,27626
kanjira_doa,bench_detection_latency,28421
kanjira_doa,bench_lanes,8
kanjira_doa,cell_area_um2,11934
kanjira_doa,coefficient_latency_cycles,5
kanjira_doa,core_area_um2,35777.6
kanjira_doa,detection_overhead_cycles,3050
kanjira_doa,detections_per_second,36197.8
kanjira_doa,die_area_um2,37464.2
kanjira_doa,excepted_endpoints,232
kanjira_doa,exceptions,5
kanjira_doa,hold_slack_ns,0.014537
kanjira_doa,max_delays_ns,1
kanjira_doa,period_ns,1
kanjira_doa,power_mw,29.5487
kanjira_doa,setup_slack_ns,0.062746
kanjira_doa,synth_cells,58397
kanjira_doa,timed_endpoints,66494
kanjira_doa,wire_length_um,677006
kanjira_doa,worst_detection_overhead_cycles,3417
