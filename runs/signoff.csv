name,figure,value
lpm_slice,bench_lookup_latency_max,7
lpm_slice,bench_lookup_window_idle_min,8
lpm_slice,bench_lookup_window_min,7
lpm_slice,bench_update_interval,156
lpm_slice,bench_update_interval_delete,156
lpm_slice,bench_update_interval_insert,91
lpm_slice,bench_update_interval_mix,124
lpm_slice,cell_area_um2,17431.4
lpm_slice,core_area_um2,60676.3
lpm_slice,die_area_um2,62882.4
lpm_slice,excepted_endpoints,27062
lpm_slice,exceptions,14
lpm_slice,hold_slack_ns,0.007664
lpm_slice,max_delays_ns,1
lpm_slice,period_ns,1
lpm_slice,power_mw,48.5674
lpm_slice,setup_slack_ns,0.05212
lpm_slice,synth_cells,107222
lpm_slice,timed_endpoints,62545
lpm_slice,wire_length_um,1.27001e+06
lpm_slice_1100,bench_lookup_latency_max,7
lpm_slice_1100,bench_lookup_window_idle_min,8
lpm_slice_1100,bench_lookup_window_min,7
lpm_slice_1100,bench_update_interval,156
lpm_slice_1100,bench_update_interval_delete,156
lpm_slice_1100,bench_update_interval_insert,91
lpm_slice_1100,bench_update_interval_mix,122
lpm_slice_1100,cell_area_um2,17880.9
lpm_slice_1100,core_area_um2,60676.3
lpm_slice_1100,die_area_um2,62882.4
lpm_slice_1100,excepted_endpoints,27848
lpm_slice_1100,exceptions,14
lpm_slice_1100,hold_slack_ns,0.009881
lpm_slice_1100,max_delays_ns,0.909
lpm_slice_1100,period_ns,0.909
lpm_slice_1100,power_mw,54.4561
lpm_slice_1100,setup_slack_ns,0.02098
lpm_slice_1100,synth_cells,107790
lpm_slice_1100,timed_endpoints,62544
lpm_slice_1100,wire_length_um,1.23542e+06
lpm_slice_pr1,bench_lookup_latency_max,7
lpm_slice_pr1,bench_lookup_window_idle_min,8
lpm_slice_pr1,bench_lookup_window_min,7
lpm_slice_pr1,bench_update_interval,151
lpm_slice_pr1,cell_area_um2,17065.6
lpm_slice_pr1,core_area_um2,60676.3
lpm_slice_pr1,die_area_um2,62882.4
lpm_slice_pr1,excepted_endpoints,27780
lpm_slice_pr1,exceptions,14
lpm_slice_pr1,hold_slack_ns,0.00924
lpm_slice_pr1,max_delays_ns,1
lpm_slice_pr1,period_ns,1
lpm_slice_pr1,power_mw,47.3539
lpm_slice_pr1,setup_slack_ns,0.029705
lpm_slice_pr1,synth_cells,123772
lpm_slice_pr1,timed_endpoints,62408
lpm_slice_pr1,wire_length_um,1.25495e+06
lpm_slice_rev2,bench_lookup_latency_max,7
lpm_slice_rev2,bench_lookup_window_idle_min,8
lpm_slice_rev2,bench_lookup_window_min,7
lpm_slice_rev2,bench_update_interval,156
lpm_slice_rev2,bench_update_interval_delete,156
lpm_slice_rev2,bench_update_interval_insert,91
lpm_slice_rev2,bench_update_interval_mix,124
lpm_slice_rev2,cell_area_um2,17518
lpm_slice_rev2,core_area_um2,60676.3
lpm_slice_rev2,die_area_um2,62882.4
lpm_slice_rev2,excepted_endpoints,27848
lpm_slice_rev2,exceptions,14
lpm_slice_rev2,hold_slack_ns,0.008798
lpm_slice_rev2,max_delays_ns,1
lpm_slice_rev2,period_ns,1
lpm_slice_rev2,power_mw,48.9513
lpm_slice_rev2,setup_slack_ns,0.049547
lpm_slice_rev2,synth_cells,108594
lpm_slice_rev2,timed_endpoints,62544
lpm_slice_rev2,wire_length_um,1.26949e+06
