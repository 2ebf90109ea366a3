# ------------------------------------------------------------------------------
# detail_route.tcl : detailed routes and antenna check
# ------------------------------------------------------------------------------

source flow/settings.tcl

set ::clock_tree_built 1
load_stage groute read_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)

# ------------------------------------------------------------------ detailed route
lassign [split $signal_layers($design) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/route_drc.rpt -verbose 1

# ------------------------------------------------------------------ antennas
# The kit's technology LEF has no antenna rules, so this finds nothing unless a
# later LEF adds them.
set antennas [check_antennas -report_file $results/antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $results/route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $results/antenna.rpt]
}
puts "antenna violations: $antennas"

lassign [router_markers $results/route_drc.rpt] markers
puts "router violations: $markers"

save_stage routed
