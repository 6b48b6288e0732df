name,figure,value
kanjira_doa,bench_coefficient_latency,5
kanjira_doa,bench_detection_cycles,27626
kanjira_doa,bench_detection_latency,28421
kanjira_doa,bench_lanes,8
kanjira_doa,cell_area_um2,12164.3
kanjira_doa,coefficient_latency_cycles,5
kanjira_doa,core_area_um2,35777.6
kanjira_doa,detection_overhead_cycles,3050
kanjira_doa,detections_per_second,36197.8
kanjira_doa,die_area_um2,37464.2
kanjira_doa,excepted_endpoints,232
kanjira_doa,exceptions,5
kanjira_doa,hold_slack_ns,0.014443
kanjira_doa,max_delays_ns,1
kanjira_doa,period_ns,1
kanjira_doa,power_mw,29.857
kanjira_doa,setup_slack_ns,0.140931
kanjira_doa,synth_cells,60900
kanjira_doa,timed_endpoints,67914
kanjira_doa,wire_length_um,653641
kanjira_doa,worst_detection_overhead_cycles,3417
kanjira_doa_1100,bench_coefficient_latency,5
kanjira_doa_1100,bench_detection_cycles,27626
kanjira_doa_1100,bench_detection_latency,28421
kanjira_doa_1100,bench_lanes,8
kanjira_doa_1100,cell_area_um2,12164.3
kanjira_doa_1100,coefficient_latency_cycles,5
kanjira_doa_1100,core_area_um2,35777.6
kanjira_doa_1100,detection_overhead_cycles,3050
kanjira_doa_1100,detections_per_second,39817.6
kanjira_doa_1100,die_area_um2,37464.2
kanjira_doa_1100,excepted_endpoints,232
kanjira_doa_1100,exceptions,5
kanjira_doa_1100,hold_slack_ns,0.014443
kanjira_doa_1100,max_delays_ns,0.909
kanjira_doa_1100,period_ns,0.909
kanjira_doa_1100,power_mw,31.6994
kanjira_doa_1100,setup_slack_ns,0.049932
kanjira_doa_1100,synth_cells,60900
kanjira_doa_1100,timed_endpoints,67914
kanjira_doa_1100,wire_length_um,653641
kanjira_doa_1100,worst_detection_overhead_cycles,3417
