# ------------------------------------------------------------------------------
# eco_function.tcl : functional change on the routed release database
# ------------------------------------------------------------------------------

source flow/settings.tcl

set ::clock_tree_built 1
read_corners
read_db $::env(START_DB)
router_setup
read_constraints
read_shift_mode
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)
lassign [split $signal_layers($design) -] bottom_layer top_layer

set block [ord::get_db_block]

# ------------------------------------------------------------------ start state
# Fill gives way to the new cells and is placed again when the layout is finished.
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "eco: $fill_removed fill cells removed"

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# ------------------------------------------------------------------ patch
# The patch names new cells and nets, connects them to the database's nets, and
# moves the changed registers' D pins onto the new cones.
set new_cells {}
set touched [dict create]

proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master_name} {
    global new_cells
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    lappend new_cells [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc eco_connect {inst_name pin net_name} {
    set term [[find_inst $inst_name] findITerm $pin]
    if {$term eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    touch [$term getNet]
    $term disconnect
    set net [find_net $net_name]
    $term connect $net
    touch $net
}

# An input that no release cell read gets the flow's port buffer.
proc eco_port_buffer {name port output} {
    global new_cells port_buffer
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
    lappend new_cells $inst
    set net [[$block findBTerm $port] getNet]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect [find_net $output]
    touch $net
}

# A new register is the scan twin of its synthesized flop. It takes the clock leaf
# net and scan enable of a register of its clock, and follows that register in its
# scan chain.
set new_registers {}
proc eco_register {name master_name output partners} {
    global new_registers scan_twins
    eco_cell $name [dict get $scan_twins $master_name]
    eco_connect $name QN $output
    lappend new_registers [list $name $partners]
}

source $::env(PATCH)
puts "eco: [expr {[llength $new_cells] - [llength $new_registers]}] cells and [llength $new_registers] registers added"

# ------------------------------------------------------------------ placement
# A new cell starts at the mean of the placed cells on its nets, a few rounds over
# the new cells, and the legalizer then moves only the new cells.
proc net_neighbours {inst} {
    set points {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced]} {
                lappend points [$neighbour getLocation]
            }
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend points [list [$box xCenter] [$box yCenter]]
        }
    }
    return $points
}

for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        set points [net_neighbours $inst]
        if {[llength $points] == 0} continue
        set sum_x 0
        set sum_y 0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        $inst setLocation [expr {int($sum_x / [llength $points])}] [expr {int($sum_y / [llength $points])}]
        $inst setPlacementStatus PLACED
    }
}

# clock, scan enable and chain of each new register, from its nearest partner
foreach entry $new_registers {
    lassign $entry name partners
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    set best {}
    set best_distance 1e30
    foreach partner_name $partners {
        set partner [find_inst $partner_name]
        set successor {}
        foreach load [[[$partner findITerm QN] getNet] getITerms] {
            if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
                set successor [$load getInst]
            }
        }
        if {$successor eq ""} continue
        lassign [$partner getLocation] partner_x partner_y
        set distance [expr {hypot($partner_x - $x, $partner_y - $y)}]
        if {$distance < $best_distance} {
            set best [list $partner $successor]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no chain position for $name"
    }
    lassign $best partner successor
    eco_connect $name CLK [[[$partner findITerm CLK] getNet] getName]
    eco_connect $name SE [[[$partner findITerm SE] getNet] getName]
    eco_connect $name SI [[[$partner findITerm QN] getNet] getName]
    eco_connect [$successor getName] SI [[[$inst findITerm QN] getNet] getName]
    puts "eco: $name clocked and chained after [$partner getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

set statuses [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
global_connect

foreach inst $new_cells {
    foreach term [$inst getITerms] {
        touch [$term getNet]
    }
}

# ------------------------------------------------------------------ routing
# Only the nets whose pins changed lose their wires and are routed again.
proc route_touched {} {
    global touched bottom_layer top_layer results
    set block [ord::get_db_block]
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $results/eco_drc.rpt -verbose 1

    # Nets that the router leaves with a violation lose their wires and are routed
    # again, twice at most.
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
}

route_touched

# ------------------------------------------------------------------ timing repair
# Setup and hold are judged on extracted wires. The release cells are held as they
# are, so repair can only add buffers or size the new cells.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules {*}$extraction_options
write_spef $results/eco_patch.spef
read_spef $results/eco_patch.spef
timing_summary $results/eco_patch_timing.txt "patched and routed, before repair"
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $results/eco_patch_paths.txt

set new_names [lmap inst $new_cells {$inst getName}]
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_names [$inst getName]] < 0 && ![[$inst getMaster] isBlock]} {
        lappend held [$inst getName]
    }
}
set_dont_touch [get_cells $held]

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set touched [dict create]
# Hold is padded only under the 5 ps that sign-off keeps at the fast corner, so
# that release paths left just above the timing ECO's 10 ps keep their cells.
set function_hold_margin 5

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $function_hold_margin
unset_dont_touch [get_cells $held]

set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
            [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    lappend repaired $inst
}
puts "eco: timing repair added or changed [llength $repaired] cells"

if {[llength $repaired] > 0} {
    set statuses [dict create]
    foreach inst [$block getInsts] {
        if {[lsearch -exact $repaired $inst] < 0} {
            dict set statuses [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
    global_connect
    foreach inst $repaired {
        foreach term [$inst getITerms] {
            touch [$term getNet]
        }
    }
    route_touched
} else {
    global_route -end_incremental
}

# No release cell may have moved, changed or gone.
set changed 0
dict for {name start} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [$inst getLocation] [[$inst getMaster] getName]] ne $start} {
        puts "eco: release cell $name moved, changed or removed"
        incr changed
    }
}
if {$changed > 0} {
    error "eco: $changed release cells moved, changed or removed"
}

save_stage eco
