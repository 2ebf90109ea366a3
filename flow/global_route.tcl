# ------------------------------------------------------------------------------
# global_route.tcl : global routes, congestion and repair on their wires
# ------------------------------------------------------------------------------

source flow/settings.tcl

set ::clock_tree_built 1
load_stage cts read_corners
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ global route
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)
foreach layer [array names route_adjustment] {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
set overflow [expr {$route_overflow($design) ? "-allow_congestion" : ""}]
file delete -force $results/congestion.rpt
global_route -congestion_report_file $results/congestion.rpt -verbose {*}$overflow

# ------------------------------------------------------------------ repair
load_parasitics {estimate_parasitics -global_routing}
log_reference groute
timing_summary $results/groute_before_timing.txt "global routes before repair, their parasitics"

global_route -start_incremental
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $setup_margin($design)
read_test_modes {estimate_parasitics -global_routing}
repair_hold $hold_margin
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion.rpt {*}$overflow
check_placement -verbose

save_stage groute

# ------------------------------------------------------------------ reports
estimate_parasitics -global_routing
timing_summary $results/groute_timing.txt "global routes, their parasitics"
report_checks -path_delay min_max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $results/groute_paths.txt
