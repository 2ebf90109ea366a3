name,figure,value
fqr_bank,bench_capacity_end_ns,15396.6
fqr_bank,bench_capacity_start_ns,12669.6
fqr_bank,bench_lookup_capacity_mlps,2517.9
fqr_bank,bench_lookup_latency_cycles,15
fqr_bank,bench_lookup_rate_fixed_window_mlps,2199.8
fqr_bank,bench_lookup_rate_mlps,2200
fqr_bank,bench_lookup_rate_no_catch_up_mlps,2187.9
fqr_bank,bench_lookup_window_edges,6096
fqr_bank,bench_source_backlog_max,5
fqr_bank,bench_workload_end_ns,9397.2
fqr_bank,bench_workload_start_ns,3856
fqr_bank,cell_area_um2,931.4
fqr_bank,core_area_um2,9988.12
fqr_bank,die_area_um2,11287
fqr_bank,excepted_endpoints,0
fqr_bank,exceptions,2
fqr_bank,hold_slack_ns,0.012303
fqr_bank,period_ns,0.909
fqr_bank,power_mw,53.6419
fqr_bank,setup_slack_ns,0.097823
fqr_bank,synth_cells,4990
fqr_bank,timed_endpoints,6312
fqr_bank,wire_length_um,59229.8
fqr_top,bench_capacity_end_ns,15396.6
fqr_top,bench_capacity_start_ns,12669.6
fqr_top,bench_lookup_capacity_mlps,2517.9
fqr_top,bench_lookup_latency_cycles,15
fqr_top,bench_lookup_rate_fixed_window_mlps,2199.8
fqr_top,bench_lookup_rate_mlps,2200
fqr_top,bench_lookup_rate_no_catch_up_mlps,2187.9
fqr_top,bench_lookup_window_edges,6096
fqr_top,bench_source_backlog_max,5
fqr_top,bench_workload_end_ns,9397.2
fqr_top,bench_workload_start_ns,3856
fqr_top,cell_area_um2,3338.11
fqr_top,core_area_um2,61878.9
fqr_top,die_area_um2,62011.4
fqr_top,excepted_endpoints,16
fqr_top,exceptions,8
fqr_top,hold_slack_ns,0.001873
fqr_top,max_delays_ns,0.909
fqr_top,period_ns,0.909
fqr_top,power_mw,256.98
fqr_top,setup_slack_ns,0.045317
fqr_top,synth_cells,16820
fqr_top,timed_endpoints,21584
fqr_top,wire_length_um,365610
