name,figure,value
rnf_slice,bench_random_read_beats_per_kcycle,801
rnf_slice,bench_read_beats_per_kcycle,993
rnf_slice,bench_request_latency_cycles,6
rnf_slice,bench_requests_per_kcycle,1000
rnf_slice,bench_workload_round_trip_cycles,1025
rnf_slice,bench_workload_window_end_ns,3887
rnf_slice,bench_workload_window_start_ns,1612
rnf_slice,cell_area_um2,5822.65
rnf_slice,core_area_um2,13950.1
rnf_slice,die_area_um2,14465.7
rnf_slice,excepted_endpoints,0
rnf_slice,exceptions,1
rnf_slice,hold_slack_ns,0.006072
rnf_slice,period_ns,1.111
rnf_slice,power_mw,63.02
rnf_slice,setup_slack_ns,0.100786
rnf_slice,synth_cells,28713
rnf_slice,timed_endpoints,48707
rnf_slice,wire_length_um,291947
sawatch_rnf,bench_random_read_beats_per_kcycle,801
sawatch_rnf,bench_read_beats_per_kcycle,993
sawatch_rnf,bench_request_latency_cycles,6
sawatch_rnf,bench_requests_per_kcycle,1000
sawatch_rnf,bench_workload_round_trip_cycles,1025
sawatch_rnf,bench_workload_window_end_ns,3887
sawatch_rnf,bench_workload_window_start_ns,1612
sawatch_rnf,cell_area_um2,11233.7
sawatch_rnf,core_area_um2,160233
sawatch_rnf,die_area_um2,163873
sawatch_rnf,excepted_endpoints,80
sawatch_rnf,exceptions,5
sawatch_rnf,hold_slack_ns,0.005093
sawatch_rnf,max_delays_ns,11.111
sawatch_rnf,period_ns,1.111
sawatch_rnf,power_mw,521.38
sawatch_rnf,setup_slack_ns,0.014049
sawatch_rnf,synth_cells,37995
sawatch_rnf,timed_endpoints,99783
sawatch_rnf,wire_length_um,1.49785e+06
