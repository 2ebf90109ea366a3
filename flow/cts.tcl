# ------------------------------------------------------------------------------
# cts.tcl : clock tree, scan enable tree and repair at both corners
# ------------------------------------------------------------------------------

source flow/settings.tcl

load_stage placed read_corners
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)

set block [ord::get_db_block]

# ------------------------------------------------------------------ procedures
# clock arrival at a pin, midway between early and late, at the slow corner
proc slow_arrival {pin} {
    with_output_to_variable text {report_arrival -scene $::corner -digits 3 $pin}
    if {![regexp {\^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
        return {}
    }
    expr {($early + $late) / 2}
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return {}
}

# the connected inputs of a cell
proc cell_inputs {inst} {
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend inputs $term
        }
    }
    return $inputs
}

proc term_pin {term} {
    get_pins [[$term getInst] getName]/[[$term getMTerm] getName]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# mean clock arrival of registers at the slow corner
proc registers_arrival {registers} {
    mean [lmap register $registers {slow_arrival [lindex [get_pins -of_objects $register -filter "is_register_clock"] 0]}]
}

# The tree's nets above a clock input, through buffers, each with its arrival.
proc tree_ancestors {term} {
    set ancestors {}
    set driver [net_driver [$term getNet]]
    while {$driver ne "" && [llength [cell_inputs [$driver getInst]]] == 1} {
        set input [cell_inputs [$driver getInst]]
        lappend ancestors [list [$input getNet] [slow_arrival [term_pin $input]]]
        set driver [net_driver [$input getNet]]
    }
    return $ancestors
}

# Moves a clock input up the tree, to the net that comes closest to arriving the
# given time earlier, but never more than the limit earlier, and returns the advance
# that the move gives.
proc advance_clock {term advance {limit 1e9}} {
    set current [slow_arrival [term_pin $term]]
    set best {}
    foreach ancestor [tree_ancestors $term] {
        lassign $ancestor net arrival
        set gain [expr {$current - $arrival}]
        if {$gain > $limit} continue
        if {$best eq "" || abs($gain - $advance) < abs([lindex $best 1] - $advance)} {
            set best [list $net $gain]
        }
    }
    if {$best eq "" || [lindex $best 1] <= 0} {
        return 0.0
    }
    $term disconnect
    $term connect [lindex $best 0]
    lindex $best 1
}

# the clock gate above a register, through the tree's buffers
proc tree_gate {register} {
    set clock_pin [lindex [get_pins -of_objects $register -filter "is_register_clock"] 0]
    set driver [net_driver [[[ord::get_db_block] findITerm [get_full_name $clock_pin]] getNet]]
    while {$driver ne ""} {
        set inputs [cell_inputs [$driver getInst]]
        if {[llength $inputs] > 1} {
            set cell [get_cells [[$driver getInst] getName]]
            if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
                return [$driver getInst]
            }
            return {}
        }
        set driver [net_driver [[lindex $inputs 0] getNet]]
    }
}

# the registers below a clock gate, through the tree's buffers
proc gate_registers {gate} {
    set registers {}
    set nets {}
    foreach term [$gate getITerms] {
        if {[$term isOutputSignal]} {
            lappend nets [$term getNet]
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend registers [get_cells [$inst getName]]
            } elseif {[llength [cell_inputs $inst]] == 1} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $registers
}

# worst setup slack at the data inputs of cells
proc data_slack {cells} {
    set slacks {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input && !is_register_clock"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack ne "INF"} {
                lappend slacks $slack
            }
        }
    }
    tcl::mathfunc::min 1e9 {*}$slacks
}

# mean register latency of a clock at the slow corner
proc clock_mean {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            lappend times [slow_arrival $pin]
        }
    }
    mean [lsearch -all -inline -not $times {}]
}

# ------------------------------------------------------------------ fences
# Tree, repair and hold buffers join no group, and an exclusive fence keeps them
# out, so the registers in a fence would be clocked and padded from outside it,
# over long wires. From here on the fences only keep their members in.
foreach region [$block getRegions] {
    $region setRegionType INCLUSIVE
}

# ------------------------------------------------------------------ scan enable
estimate_parasitics -placement
repair_with_scan_enable {estimate_parasitics -placement}

# ------------------------------------------------------------------ clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options
report_cts -out_file $results/cts_tree.txt

# Tree and scan enable buffers of fenced registers go into their fences before any
# latency is read, since the legalizer would else keep them outside.
join_fences
detailed_placement

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------ divided clocks
# The tree builder clocks a divider as one more register, so the divided clock's
# own registers come a clock-to-output, a select and a tree later than the rest.
# The divider is moved up the tree by that much, by hand.
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set register {}
    foreach cell [get_fanin -to [get_property $clock sources] -startpoints_only -only_cells] {
        if {[get_property $cell is_sequential]} {
            set register $cell
        }
    }
    set clock_pin [lindex [get_pins -of_objects $register -filter "is_register_clock"] 0]
    set term [$block findITerm [get_full_name $clock_pin]]
    set master [lindex [get_property $clock_pin clocks] 0]
    set late [expr {[clock_mean $clock] - [clock_mean $master]}]
    set gain [advance_clock $term $late]
    puts [format "clock %s: %.1f ps late, divider %s moved %.1f ps up the tree" \
              [get_name $clock] $late [get_full_name $register] $gain]

    # The net that it now hangs on is a trunk that runs far, so the divider gets a
    # buffer of its own beside it, which keeps its clock pin's slew.
    set name [get_name $clock]_divider
    insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [list $clock_pin] \
        -buffer_name ${name}_buffer -net_name ${name}_clock
    set buffer [[net_driver [$term getNet]] getInst]
    $buffer setLocation {*}[[$term getInst] getLocation]
    puts "clock [get_name $clock]: divider clocked through [$buffer getName]"

    # The divider's other loads move behind a buffer of their own, off the clock
    # network, so that hold repair can pad them for the earlier edge.
    set clock_cells [lmap cell [get_fanin -to [get_property $clock sources] -only_cells] {get_full_name $cell}]
    foreach output [get_pins -of_objects $register -filter "direction == output"] {
        set loads {}
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            if {[get_full_name [get_cells -of_objects $load]] ni $clock_cells} {
                lappend loads $load
            }
        }
        if {[llength $loads]} {
            set name [get_name [get_cells -of_objects $output]]
            insert_buffer -buffer_cell $port_buffer -load_pins $loads \
                -buffer_name ${name}_data -net_name ${name}_data
        }
    }
}

# ------------------------------------------------------------------ port registers
# Inputs have no minimum delay, so the registers that take them straight need the
# data after their own clock edge. Where a clock gate serves such registers that
# miss hold, and its enable and registers have setup to spare, the gate moves up
# the tree to clock them ahead of the mean, by no more than sign-off allows, or as
# far as their setup leaves room for.
estimate_parasitics -placement
set gated {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    if {[[$path_end startpoint] is_top_level_port]} {
        set register [get_cells -of_objects [$path_end endpoint]]
        set gate [tree_gate $register]
        if {$gate ne ""} {
            dict lappend gated [$gate getName] [get_full_name $register]
        }
    }
}

# A gate moves only where most of its registers are such port registers.
dict for {gate missing} $gated {
    set gate [$block findInst $gate]
    set registers [gate_registers $gate]
    if {[llength [lsort -unique $missing]] < 0.75 * [llength $registers]} continue
    set clock_pins [lmap register $registers {lindex [get_pins -of_objects $register -filter "is_register_clock"] 0}]
    set clock [lindex [get_property [lindex $clock_pins 0] clocks] 0]
    set advance [expr {[registers_arrival $registers] - [clock_mean $clock] + $port_register_advance}]
    set room [expr {[data_slack [concat $registers [list [get_cells [$gate getName]]]]] - $port_setup_reserve}]
    if {$advance <= 0 || $room <= 0} continue
    set gain [advance_clock [$gate findITerm CLK] [expr {min($advance, $room)}] \
                  [expr {min($advance + $port_register_advance, $room)}]]
    puts [format "gate %s: %d registers moved %.1f ps ahead" [$gate getName] [llength $registers] $gain]
}

# ------------------------------------------------------------------ early gated trees
# The tree builder places the buffers under a fenced clock gate outside the fence,
# and balances the tree with those wires. Once the buffers join the fence the
# gate's registers come that much ahead of the mean, beyond what sign-off allows at
# ports (run R05). Such a gate gets leaf buffers behind it, beside it, until its
# registers come within early_tree_limit, or early_tree_buffers of them.
set clock_mean_arrival [clock_mean [get_clocks clk]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set registers [gate_registers $inst]
    if {[llength $registers] == 0} continue
    set early [expr {$clock_mean_arrival - [registers_arrival $registers]}]
    if {$early <= $early_tree_limit} continue
    set first $early
    set driver $inst
    set delays 0
    while {$early > $early_tree_limit && $delays < $early_tree_buffers} {
        set output [lindex [lmap term [$driver getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        set load_terms [lmap term [[$output getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        set name [string map {. _ / _} [$inst getName]]_delay$delays
        insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [lmap term $load_terms {term_pin $term}] \
            -buffer_name $name -net_name $name
        set driver [[net_driver [[lindex $load_terms 0] getNet]] getInst]
        $driver setLocation {*}[$inst getLocation]
        incr delays
        set early [expr {$clock_mean_arrival - [registers_arrival $registers]}]
    }
    puts [format "gate %s: %d registers %.1f ps ahead of the mean, %.1f ps after %d delay buffers" \
              [$inst getName] [llength $registers] $first $early $delays]
}

# The port budgets count from the mean that the moves above changed.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------ repair
# Hold waits for the global routes, since padding on placement wires overshoots and
# the ports' narrow windows then miss setup.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

save_stage cts

# ------------------------------------------------------------------ reports
estimate_parasitics -placement
timing_summary $results/cts_timing.txt "clock tree, placement parasitics"
report_clock_skew > $results/cts_skew.txt
report_checks -path_delay min_max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $results/cts_paths.txt
