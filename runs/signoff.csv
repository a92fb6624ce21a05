name,figure,value
lpm_slice,bench_lookup_latency_max,6
lpm_slice,bench_lookup_window_idle_min,8
lpm_slice,bench_lookup_window_min,7
lpm_slice,bench_update_interval,150
lpm_slice,cell_area_um2,17533.8
lpm_slice,core_area_um2,60676.3
lpm_slice,die_area_um2,62882.4
lpm_slice,excepted_endpoints,26984
lpm_slice,exceptions,14
lpm_slice,hold_slack_ns,0.009465
lpm_slice,max_delays_ns,1
lpm_slice,period_ns,1
lpm_slice,power_mw,68.9372
lpm_slice,setup_slack_ns,0.042228
lpm_slice,synth_cells,104381
lpm_slice,timed_endpoints,62042
lpm_slice,wire_length_um,1.41254e+06
