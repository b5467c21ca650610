name,figure,value
rnf_slice,bench_random_read_beats_per_kcycle,801
rnf_slice,bench_read_beats_per_kcycle,993
rnf_slice,bench_request_latency_cycles,6
rnf_slice,bench_requests_per_kcycle,1000
rnf_slice,bench_workload_round_trip_cycles,1025
rnf_slice,bench_workload_window_end_ns,3887
rnf_slice,bench_workload_window_start_ns,1612
rnf_slice,cell_area_um2,6036.51
rnf_slice,core_area_um2,13950.1
rnf_slice,die_area_um2,14465.7
rnf_slice,excepted_endpoints,0
rnf_slice,exceptions,1
rnf_slice,hold_slack_ns,0.008068
rnf_slice,period_ns,1.111
rnf_slice,power_mw,63.5612
rnf_slice,setup_slack_ns,0.125974
rnf_slice,synth_cells,29997
rnf_slice,timed_endpoints,50147
rnf_slice,wire_length_um,308294
sawatch_rnf,bench_random_read_beats_per_kcycle,801
sawatch_rnf,bench_read_beats_per_kcycle,993
sawatch_rnf,bench_request_latency_cycles,6
sawatch_rnf,bench_requests_per_kcycle,1000
sawatch_rnf,bench_workload_round_trip_cycles,1025
sawatch_rnf,bench_workload_window_end_ns,3887
sawatch_rnf,bench_workload_window_start_ns,1612
sawatch_rnf,cell_area_um2,11216.3
sawatch_rnf,core_area_um2,160233
sawatch_rnf,die_area_um2,163873
sawatch_rnf,excepted_endpoints,84
sawatch_rnf,exceptions,5
sawatch_rnf,hold_slack_ns,0.005237
sawatch_rnf,max_delays_ns,11.111
sawatch_rnf,period_ns,1.111
sawatch_rnf,power_mw,525.899
sawatch_rnf,setup_slack_ns,0.004331
sawatch_rnf,synth_cells,38010
sawatch_rnf,timed_endpoints,99823
sawatch_rnf,wire_length_um,1.53499e+06
