# ------------------------------------------------------------------------------
# eco.tcl : setup and hold repair on the routed wires, rerouting what changed
# ------------------------------------------------------------------------------

source flow/settings.tcl

set ::clock_tree_built 1
load_stage routed read_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)
lassign [split $signal_layers($design) -] bottom_layer top_layer

set block [ord::get_db_block]

# ------------------------------------------------------------------ routed parasitics
load_parasitics [list read_corner_spef $results/routed.spef]
read_test_modes [list read_spef $results/routed.spef]
log_reference eco
timing_summary $results/eco_before_timing.txt "routed, extracted parasitics, before the ECO"

# ------------------------------------------------------------------ setup and hold repair
# Setup and then hold are repaired on the extracted wires, hold in the test modes
# too, whose scan and capture paths the functional mode leaves untimed. Routing
# took up to 21 ps from output paths that carry hold buffers for the shift mode
# (run R07), so setup comes first. Cells that the repair adds or moves lose the
# wires of their nets, and only those nets are routed again.
set places [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin($design)
repair_hold $eco_hold_margin $eco_hold_options

# ------------------------------------------------------------------ pass-through hold
# Flat timing counts the budgets from the mean of the top's registers and the
# partitions' together, each partition's at its clock pin plus its own mean
# latency, so it reads the pass-through inputs' hold lower by the difference of
# the two means, and by up to flat_hold_margin more from the early arrival of its
# reference register (record R16). A path whose hold slack lies under the flat
# check's bar plus that difference gets a hold buffer before its register.
set bars {}
foreach corner [expr {$design eq "fqr_top" ? $timing_corners : {}}] {
    set arrivals [dict values [register_arrivals [get_clocks clk] $corner]]
    set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set sum [tcl::mathop::+ {*}$arrivals]
    set count [llength $arrivals]
    set input [open [dict get $partition_views latency_$corner]]
    lassign [read $input] latency registers
    close $input
    foreach partition [get_cells -filter "ref_name == fqr_bank"] {
        set arrival [midway_arrival [get_pins [get_full_name $partition]/clk] [get_clocks clk] $corner]
        if {$arrival eq ""} {
            error "no clock arrival at [get_full_name $partition]/clk"
        }
        set sum [expr {$sum + $registers * ($latency + $arrival)}]
        incr count $registers
    }
    set difference [expr {$top_mean - $sum / $count}]
    dict set bars $corner [expr {$pass_through_hold_bar + max(0.0, $difference) + $flat_hold_margin}]
    puts [format "eco: %s, top mean %.1f ps, flat mean %.1f ps, pass-through hold padded to %.1f ps" \
              $corner $top_mean [expr {$sum / $count}] [dict get $bars $corner]]
}

set padded 0
foreach port [get_ports -quiet txp_in_data* -filter "direction == input"] {
    for {set count 0} {$count < $pass_through_hold_buffers} {incr count} {
        set short {}
        dict for {corner bar} $bars {
            set path [lindex [find_timing_paths -path_delay min -scenes $corner -from $port] 0]
            if {$path ne "" && [get_property $path slack] < $bar} {
                set short [get_property $path endpoint]
            }
        }
        if {$short eq ""} break
        set register [$block findInst [get_full_name [get_cells -of_objects $short]]]
        insert_buffer -buffer_cell $pass_through_hold_cell -load_pins [list $short] \
            -buffer_name hold_pass[incr padded] -net_name hold_pass$padded
        [[net_driver [[$block findITerm [get_full_name $short]] getNet]] getInst] setLocation {*}[$register getLocation]
    }
}
puts "eco: $padded hold buffers on the pass-through inputs"

# The scan enable's slew is repaired again on its extracted wires.
repair_with_scan_enable [list read_corner_spef $results/routed.spef]

# Only the cells that the repairs added or resized are legalized. Moved by a few
# sites, an unchanged buffer lost its net's upper-layer route, and the 100 um net
# read 340 ps of slew at its load against 232 ps before the ECO.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $places $name] eq [$inst getLocation] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
join_fences
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $held] unchanged cells held in place"

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/eco_drc.rpt -verbose 1

# Nets that the router leaves with a violation, such as a wire into a partition pin
# from the inside (run R05), lose their wires and are routed again, twice at most.
lassign [router_markers $results/eco_drc.rpt] markers nets
for {set round 0} {$round < 2 && $markers > 0} {incr round} {
    foreach source $nets {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: $markers router violations, [llength $nets] nets routed again"
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $results/eco_drc.rpt -verbose 1
    lassign [router_markers $results/eco_drc.rpt] markers nets
}
puts "router violations: $markers"

save_stage eco
