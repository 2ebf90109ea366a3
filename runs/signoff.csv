name,figure,value
fqr_bank,bench_capacity_end_ns,15265.7
fqr_bank,bench_capacity_start_ns,12538.7
fqr_bank,bench_lookup_capacity_mlps,2597.7
fqr_bank,bench_lookup_latency_cycles,15
fqr_bank,bench_lookup_rate_fixed_window_mlps,2200.2
fqr_bank,bench_lookup_rate_mlps,2200.2
fqr_bank,bench_lookup_rate_no_catch_up_mlps,2195.8
fqr_bank,bench_lookup_window_edges,6000
fqr_bank,bench_source_backlog_max,4
fqr_bank,bench_workload_end_ns,9266.3
fqr_bank,bench_workload_start_ns,3812.3
fqr_bank,cell_area_um2,1192.21
fqr_bank,core_area_um2,10293.6
fqr_bank,die_area_um2,12765.1
fqr_bank,excepted_endpoints,0
fqr_bank,exceptions,2
fqr_bank,hold_slack_ns,0.010589
fqr_bank,period_ns,0.909
fqr_bank,power_mw,81.1547
fqr_bank,setup_slack_ns,0.105591
fqr_bank,synth_cells,6365
fqr_bank,timed_endpoints,7810
fqr_bank,wire_length_um,89927.2
fqr_bank_1200,bench_capacity_end_ns,13989.4
fqr_bank_1200,bench_capacity_start_ns,11490.4
fqr_bank_1200,bench_lookup_capacity_mlps,2834.7
fqr_bank_1200,bench_lookup_latency_cycles,15
fqr_bank_1200,bench_lookup_rate_fixed_window_mlps,2401
fqr_bank_1200,bench_lookup_rate_mlps,2401
fqr_bank_1200,bench_lookup_rate_no_catch_up_mlps,2396.2
fqr_bank_1200,bench_lookup_window_edges,6000
fqr_bank_1200,bench_source_backlog_max,4
fqr_bank_1200,bench_workload_end_ns,8491.6
fqr_bank_1200,bench_workload_start_ns,3493.6
fqr_bank_1200,cell_area_um2,1192.21
fqr_bank_1200,core_area_um2,10293.6
fqr_bank_1200,die_area_um2,12765.1
fqr_bank_1200,excepted_endpoints,0
fqr_bank_1200,exceptions,2
fqr_bank_1200,hold_slack_ns,0.010589
fqr_bank_1200,period_ns,0.833
fqr_bank_1200,power_mw,88.543
fqr_bank_1200,setup_slack_ns,0.045464
fqr_bank_1200,synth_cells,6365
fqr_bank_1200,timed_endpoints,7810
fqr_bank_1200,wire_length_um,89927.2
fqr_top,bench_capacity_end_ns,15265.7
fqr_top,bench_capacity_start_ns,12538.7
fqr_top,bench_lookup_capacity_mlps,2597.7
fqr_top,bench_lookup_latency_cycles,15
fqr_top,bench_lookup_rate_fixed_window_mlps,2200.2
fqr_top,bench_lookup_rate_mlps,2200.2
fqr_top,bench_lookup_rate_no_catch_up_mlps,2195.8
fqr_top,bench_lookup_window_edges,6000
fqr_top,bench_source_backlog_max,4
fqr_top,bench_workload_end_ns,9266.3
fqr_top,bench_workload_start_ns,3812.3
fqr_top,cell_area_um2,3215.24
fqr_top,core_area_um2,68912.8
fqr_top,die_area_um2,69050.9
fqr_top,excepted_endpoints,24
fqr_top,exceptions,12
fqr_top,hold_slack_ns,0.010135
fqr_top,max_delays_ns,0.909
fqr_top,period_ns,0.909
fqr_top,power_mw,366.219
fqr_top,setup_slack_ns,0.060151
fqr_top,synth_cells,16638
fqr_top,timed_endpoints,32691
fqr_top,wire_length_um,374909
fqr_top_1200,bench_capacity_end_ns,13989.4
fqr_top_1200,bench_capacity_start_ns,11490.4
fqr_top_1200,bench_lookup_capacity_mlps,2834.7
fqr_top_1200,bench_lookup_latency_cycles,15
fqr_top_1200,bench_lookup_rate_fixed_window_mlps,2401
fqr_top_1200,bench_lookup_rate_mlps,2401
fqr_top_1200,bench_lookup_rate_no_catch_up_mlps,2396.2
fqr_top_1200,bench_lookup_window_edges,6000
fqr_top_1200,bench_source_backlog_max,4
fqr_top_1200,bench_workload_end_ns,8491.6
fqr_top_1200,bench_workload_start_ns,3493.6
fqr_top_1200,cell_area_um2,3215.24
fqr_top_1200,core_area_um2,68912.8
fqr_top_1200,die_area_um2,69050.9
fqr_top_1200,excepted_endpoints,24
fqr_top_1200,exceptions,12
fqr_top_1200,hold_slack_ns,0.010135
fqr_top_1200,max_delays_ns,0.833
fqr_top_1200,period_ns,0.833
fqr_top_1200,power_mw,399.641
fqr_top_1200,setup_slack_ns,0.025956
fqr_top_1200,synth_cells,16638
fqr_top_1200,timed_endpoints,32691
fqr_top_1200,wire_length_um,374909
fqr_top_eco1,bench_capacity_end_ns,15265.7
fqr_top_eco1,bench_capacity_start_ns,12538.7
fqr_top_eco1,bench_lookup_capacity_mlps,2597.5
fqr_top_eco1,bench_lookup_latency_cycles,15
fqr_top_eco1,bench_lookup_rate_fixed_window_mlps,2200
fqr_top_eco1,bench_lookup_rate_mlps,2200
fqr_top_eco1,bench_lookup_rate_no_catch_up_mlps,2195.6
fqr_top_eco1,bench_lookup_window_edges,6000
fqr_top_eco1,bench_source_backlog_max,4
fqr_top_eco1,bench_workload_end_ns,9266.3
fqr_top_eco1,bench_workload_start_ns,3812.3
fqr_top_eco1,cell_area_um2,3422.2
fqr_top_eco1,core_area_um2,68912.8
fqr_top_eco1,die_area_um2,69050.9
fqr_top_eco1,excepted_endpoints,16
fqr_top_eco1,exceptions,8
fqr_top_eco1,hold_slack_ns,0.01101
fqr_top_eco1,max_delays_ns,0.909
fqr_top_eco1,period_ns,0.909
fqr_top_eco1,power_mw,361.78
fqr_top_eco1,setup_slack_ns,0.031986
fqr_top_eco1,synth_cells,16502
fqr_top_eco1,timed_endpoints,21696
fqr_top_eco1,wire_length_um,374943
fqr_top_eco2,bench_capacity_end_ns,15265.7
fqr_top_eco2,bench_capacity_start_ns,12538.7
fqr_top_eco2,bench_lookup_capacity_mlps,2597.5
fqr_top_eco2,bench_lookup_latency_cycles,15
fqr_top_eco2,bench_lookup_rate_fixed_window_mlps,2200
fqr_top_eco2,bench_lookup_rate_mlps,2200
fqr_top_eco2,bench_lookup_rate_no_catch_up_mlps,2195.6
fqr_top_eco2,bench_lookup_window_edges,6000
fqr_top_eco2,bench_source_backlog_max,4
fqr_top_eco2,bench_workload_end_ns,9266.3
fqr_top_eco2,bench_workload_start_ns,3812.3
fqr_top_eco2,cell_area_um2,3401.37
fqr_top_eco2,core_area_um2,68912.8
fqr_top_eco2,die_area_um2,69050.9
fqr_top_eco2,excepted_endpoints,16
fqr_top_eco2,exceptions,8
fqr_top_eco2,hold_slack_ns,0.008407
fqr_top_eco2,max_delays_ns,0.909
fqr_top_eco2,period_ns,0.909
fqr_top_eco2,power_mw,367.29
fqr_top_eco2,setup_slack_ns,0.043158
fqr_top_eco2,synth_cells,16512
fqr_top_eco2,timed_endpoints,21736
fqr_top_eco2,wire_length_um,381326
