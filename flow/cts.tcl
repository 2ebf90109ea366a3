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

# the output of a cell
proc cell_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return {}
}

# Takes out the buffers below a net, as far as the given test calls a load a
# buffer, puts every other load on the net itself, and returns those loads.
proc strip_buffers {net is_buffer} {
    set nets [list $net]
    set buffers {}
    set ends {}
    while {[llength $nets]} {
        set nets [lassign $nets below]
        foreach term [$below getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[{*}$is_buffer $inst]} {
                lappend buffers $inst
                lappend nets [[cell_output $inst] getNet]
            } else {
                lappend ends $term
            }
        }
    }
    foreach term $ends {
        $term disconnect
        $term connect $net
    }
    foreach buffer $buffers {
        set output [[cell_output $buffer] getNet]
        odb::dbInst_destroy $buffer
        if {[llength [$output getITerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    list $ends [llength $buffers]
}

proc not_register {inst} {
    expr {![[$inst getMaster] isSequential]}
}

proc single_buffer {inst} {
    expr {[string match BUF* [[$inst getMaster] getName]] && [llength [cell_inputs $inst]] == 1}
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

# Moves a clock input up the tree, as far as the setup room allows, and then puts
# delay buffers before it, each of the cell that comes closest, until the registers
# below it arrive within the tolerance of the target at the slow corner. A delay
# buffer that brings them no closer is taken out again. Returns the arrival before
# and after, the advance and the delay buffers added.
proc clock_registers_at {registers term target room} {
    global clock_tolerance clock_overshoot clock_delays clock_delay_cells
    set before [registers_arrival $registers]
    set need [expr {$before - $target}]
    set gain 0.0
    if {$need > $clock_tolerance && $room > 0} {
        set gain [advance_clock $term [expr {min($need, $room)}] [expr {min($need, $room) + $clock_overshoot}]]
        estimate_parasitics -placement
    }
    set delays 0
    set place [[$term getInst] getLocation]
    regsub -all {[^A-Za-z0-9]+} [[$term getInst] getName] _ base
    while {[registers_arrival $registers] < $target - $clock_tolerance && $delays < $clock_delays} {
        set error [expr {abs([registers_arrival $registers] - $target)}]
        set name ${base}_delay[incr delays]
        insert_buffer -buffer_cell [lindex $clock_delay_cells 0] -load_pins [list [term_pin $term]] \
            -buffer_name $name -net_name $name
        set buffer [[net_driver [$term getNet]] getInst]
        $buffer setLocation {*}$place
        set best {}
        foreach cell $clock_delay_cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set miss [expr {abs([registers_arrival $registers] - $target)}]
            if {$best eq "" || $miss < [lindex $best 1]} {
                set best [list $cell $miss]
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        estimate_parasitics -placement
        if {[lindex $best 1] >= $error} {
            take_out_buffer $buffer
            incr delays -1
            estimate_parasitics -placement
            break
        }
    }
    list $before [registers_arrival $registers] $gain $delays
}

# Takes a buffer out again, its loads back on its input's net.
proc take_out_buffer {buffer} {
    set input [[lindex [cell_inputs $buffer] 0] getNet]
    set output [[cell_output $buffer] getNet]
    odb::dbInst_destroy $buffer
    foreach term [$output getITerms] {
        $term disconnect
        $term connect $input
    }
    odb::dbNet_destroy $output
}

# A gate that serves port registers drives a buffer among each group of up to
# gate_leaf_loads of them, sorted along the rows, and each buffer drives its group
# alone, so that the registers' clock arrives within a few picoseconds and soon
# after the gate's clock pin, which leaves the gate's enable setup for an early
# clock. The tree builder's buffers below the gate are replaced, and the gate
# stands among its buffers.
proc gate_leaves {gate} {
    global gate_leaf_cell gate_leaf_loads
    lassign [strip_buffers [[$gate findITerm GCLK] getNet] not_register] clock_terms removed

    set groups [expr {int(ceil([llength $clock_terms] / double($gate_leaf_loads)))}]
    set size [expr {int(ceil([llength $clock_terms] / double($groups)))}]
    set sorted [lsort -integer -index 0 [lmap term $clock_terms {list [lindex [[$term getInst] getLocation] 0] $term}]]
    regsub -all {[^A-Za-z0-9]+} [$gate getName] _ base
    set places {}
    for {set group 0} {$group < $groups} {incr group} {
        set terms [lmap entry [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $entry 1}]
        insert_buffer -buffer_cell $gate_leaf_cell -load_pins [lmap term $terms {term_pin $term}] \
            -buffer_name ${base}_leaf$group -net_name ${base}_leaf$group
        set leaf [[net_driver [[lindex $terms 0] getNet]] getInst]
        set x [expr {round([mean [lmap term $terms {lindex [[$term getInst] getLocation] 0}]])}]
        set y [expr {round([mean [lmap term $terms {lindex [[$term getInst] getLocation] 1}]])}]
        $leaf setLocation $x $y
        lappend places [list $x $y]
    }
    $gate setLocation [expr {round([mean [lmap place $places {lindex $place 0}]])}] \
        [expr {round([mean [lmap place $places {lindex $place 1}]])}]
    list $removed $groups
}

# The gates' enable comes from the port buffer of txp_in_valid through two buffers
# of its own, each among half of the gates, so that its edges at the gates are
# sharp. These buffers and their nets are kept from repair, since hold repair for
# the stage's valid register, which shares the port, padded the enable too (a hold
# buffer before the gates took 31 ps of their setup, record R16). The valid
# register gets a buffer of its own for that repair.
proc stage_one_enable {stage_gates} {
    global block stage_one_enable_cell port_buffer
    set port_net [[$block findBTerm txp_in_valid] getNet]
    set loads [lmap term [$port_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] != 1} {
        error "txp_in_valid has no port buffer of its own"
    }
    set port_cell [[lindex $loads 0] getInst]
    set source [[cell_output $port_cell] getNet]

    # every load below the port buffer, through the buffers that repair added
    lassign [strip_buffers $source single_buffer] ends removed

    # two halves of the gates, west and east
    set sorted [lmap entry [lsort -integer -index 0 [lmap gate $stage_gates {list [lindex [$gate getLocation] 0] $gate}]] {
        lindex $entry 1
    }]
    set half [expr {[llength $sorted] / 2}]
    set kept {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] side {west east} {
        insert_buffer -buffer_cell $stage_one_enable_cell -load_pins [lmap gate $part {term_pin [$gate findITerm ENA]}] \
            -buffer_name stage_one_enable_$side -net_name stage_one_enable_$side
        set enable [[net_driver [[[lindex $part 0] findITerm ENA] getNet]] getInst]
        $enable setLocation [expr {round([mean [lmap gate $part {lindex [$gate getLocation] 0}]])}] \
            [expr {round([mean [lmap gate $part {lindex [$gate getLocation] 1}]])}]
        lappend kept $enable
        set_dont_touch [get_cells [$enable getName]]
        set_dont_touch [get_nets [[[[lindex $part 0] findITerm ENA] getNet] getName]]
    }

    set others [lmap term $ends {expr {[[$term getMTerm] getName] eq "ENA" ? [continue] : [term_pin $term]}}]
    if {[llength $others]} {
        insert_buffer -buffer_cell $port_buffer -load_pins $others -buffer_name stage_one_valid_input \
            -net_name stage_one_valid_input
    }
    set_dont_touch [get_nets [$source getName]]
    puts "stage one: enable through [join [lmap enable $kept {$enable getName}] { and }], $removed buffers replaced, [llength $others] other loads"
}

# The stage's gates hang on one net of their own, driven by one buffer among them,
# so that its registers share one arrival. The buffer's input moves up the tree, or
# delay buffers go before it, until the registers come stage_one_advance ahead of
# the mean at SS, as far as the gates' enable keeps the reserve of setup.
proc stage_one_clock {stage_gates} {
    global block stage_one_driver stage_one_advance stage_one_setup_reserve stage_one_tap_reach stage_one_taps
    set stage_clocks [lmap gate $stage_gates {$gate findITerm CLK}]
    set stage_registers [concat {*}[lmap gate $stage_gates {gate_registers $gate}]]

    # lowest tree net above every gate
    set common {}
    foreach ancestor [tree_ancestors [lindex $stage_clocks 0]] {
        set net [lindex $ancestor 0]
        set above 1
        foreach term [lrange $stage_clocks 1 end] {
            if {$net ni [lmap entry [tree_ancestors $term] {lindex $entry 0}] && [$term getNet] ne $net} {
                set above 0
                break
            }
        }
        if {$above} {
            set common $net
            break
        }
    }
    if {$common eq ""} {
        error "the first stage's gates share no tree net"
    }
    foreach term $stage_clocks {
        $term disconnect
        $term connect $common
    }
    insert_buffer -buffer_cell $stage_one_driver -load_pins [lmap term $stage_clocks {term_pin $term}] \
        -buffer_name stage_one_clock_driver -net_name stage_one_clock
    set driver [[net_driver [[lindex $stage_clocks 0] getNet]] getInst]
    set x [mean [lmap gate $stage_gates {lindex [$gate getLocation] 0}]]
    set y [mean [lmap gate $stage_gates {lindex [$gate getLocation] 1}]]
    $driver setLocation [expr {round($x)}] [expr {round($y)}]
    set driver_input [lindex [cell_inputs $driver] 0]
    estimate_parasitics -placement

    # The driver takes its clock from the net of the core clock's tree, among those
    # driven within stage_one_tap_reach of it, that brings the registers nearest the
    # target, trying the stage_one_taps nets whose arrival fits best. The passes
    # below move or delay it only by what is left.
    set target [expr {[clock_mean [get_clocks clk]] - $stage_one_advance}]
    set wanted [expr {$target - ([registers_arrival $stage_registers] - [slow_arrival [term_pin $driver_input]])}]
    set here [$driver getLocation]
    set reach [expr {$stage_one_tap_reach * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_*_clk [$inst getName]] || [string match *_ctl_clk [$inst getName]]} continue
        lassign [$inst getLocation] x y
        if {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]) > $reach} continue
        set output [cell_output $inst]
        set arrival [slow_arrival [term_pin $output]]
        if {$arrival ne ""} {
            lappend candidates [list [expr {abs($arrival - $wanted)}] [$output getNet]]
        }
    }
    # The stage holds one register of clk in seven, so each tap moves the mean as
    # well, and the target is counted again for each.
    set best [list [expr {abs([registers_arrival $stage_registers] - $target)}] [$driver_input getNet]]
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$stage_one_taps - 1}]] {
        $driver_input disconnect
        $driver_input connect [lindex $candidate 1]
        estimate_parasitics -placement
        set goal [expr {[clock_mean [get_clocks clk]] - $stage_one_advance}]
        set miss [expr {abs([registers_arrival $stage_registers] - $goal)}]
        if {$miss < [lindex $best 0]} {
            set best [list $miss [lindex $candidate 1]]
        }
    }
    $driver_input disconnect
    $driver_input connect [lindex $best 1]
    estimate_parasitics -placement
    puts [format "stage one: clock from %s, %.1f ps from the target" [[lindex $best 1] getName] [lindex $best 0]]

    set room [expr {[data_slack [lmap gate $stage_gates {get_cells [$gate getName]}]] - $stage_one_setup_reserve}]
    for {set pass 1} {$pass <= 2} {incr pass} {
        set target [expr {[clock_mean [get_clocks clk]] - $stage_one_advance}]
        lassign [clock_registers_at $stage_registers $driver_input $target $room] before after gain delays
        set room [expr {$room - $gain}]
        puts [format "stage one, pass %d: %d registers from %.1f to %.1f ps, target %.1f, moved %.1f ps, %d delay buffers" \
                  $pass [llength $stage_registers] $before $after $target $gain $delays]
    }
    puts [format "stage one: enable setup %.1f ps" [data_slack [lmap gate $stage_gates {get_cells [$gate getName]}]]]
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

# ------------------------------------------------------------------ pass-through gates
set stage_gates {}
if {$design eq "fqr_top"} {
    set stage_gates [lmap cell [get_cells $stage_one_gates] {$block findInst [get_full_name $cell]}]
    if {![llength $stage_gates]} {
        error "no gates of the first stage match $stage_one_gates"
    }
    set replaced 0
    foreach gate $stage_gates {
        incr replaced [lindex [gate_leaves $gate] 0]
        $gate swapMaster [[ord::get_db] findMaster $stage_one_gate_cell]
    }
    puts "stage one: [llength $stage_gates] gates drive their registers through buffers of their own, $replaced tree buffers replaced"
    stage_one_enable $stage_gates
}


# Tree and scan enable buffers of fenced registers go into their fences before any
# latency is read, since the legalizer would else keep them outside.
join_fences
detailed_placement

set ::clock_tree_built 1
load_parasitics {estimate_parasitics -placement}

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

# ------------------------------------------------------------------ pass-through first stage
if {$design eq "fqr_top"} {
    stage_one_clock $stage_gates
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
    if {[string match $stage_one_gates $gate]} continue
    set gate [$block findInst $gate]
    set registers [gate_registers $gate]
    if {[llength [lsort -unique $missing]] < 0.75 * [llength $registers]} continue
    set replaced 0
    set leaves 0
    if {$port_register_leaves($design)} {
        lassign [gate_leaves $gate] replaced leaves
        estimate_parasitics -placement
    }
    set clock_pins [lmap register $registers {lindex [get_pins -of_objects $register -filter "is_register_clock"] 0}]
    set clock [lindex [get_property [lindex $clock_pins 0] clocks] 0]
    set target [expr {[clock_mean $clock] - $port_register_advance($design)}]
    set room [expr {[data_slack [concat $registers [list [get_cells [$gate getName]]]]] - $port_setup_reserve}]
    lassign [clock_registers_at $registers [$gate findITerm CLK] $target $room] before after gain delays
    puts [format "gate %s: %d registers on %d buffers in place of %d, from %.1f to %.1f ps, target %.1f, moved %.1f ps, %d delay buffers" \
              [$gate getName] [llength $registers] $leaves $replaced $before $after $target $gain $delays]
}

# ------------------------------------------------------------------ early gated trees
# The tree builder places the buffers under a fenced clock gate outside the fence,
# and balances the tree with those wires. Once the buffers join the fence the
# gate's registers come that much ahead of the mean, beyond what sign-off allows at
# ports (run R05). Such a gate gets leaf buffers behind it, beside it, until its
# registers come within early_tree_limit, or early_tree_buffers of them.
set clock_mean_arrival [clock_mean [get_clocks clk]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match $stage_one_gates [$inst getName]]} continue
    set registers [gate_registers $inst]
    if {[llength $registers] == 0} continue
    set early [expr {$clock_mean_arrival - [registers_arrival $registers]}]
    if {$early <= $early_tree_limit} continue
    set first $early
    set driver $inst
    set delays 0
    while {$early > $early_tree_limit && $delays < $early_tree_buffers} {
        set output [cell_output $driver]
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

# ------------------------------------------------------------------ late leaves
# Registers on port paths must come within 41.65 ps of the mean at 833 ps. The
# tree's deepest branch, over the spine, clocked its registers 37 to 46 ps after it
# on the routed layout, through one BUFx8 driving 13 leaf buffers 85 ps downstream,
# and read 10 to 13 ps less on placement wires (record R17). A buffer whose leaves
# come later than late_tree_limit takes the late_tree_driver cell, and a leaf still
# late then moves up the tree by as much, but not to where its registers come ahead
# of the mean by more than late_tree_overshoot. Trees behind clock gates are left
# alone, since a larger buffer there slows the gate that drives it. The leaves come
# late only once the rules above have moved their registers, so this comes last.
proc leaf_lateness {inst clock_means} {
    set output [cell_output $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
        return {}
    }
    set clock_pins {}
    foreach term [[$output getNet] getITerms] {
        if {![$term isInputSignal] || [[[$term getInst] getMaster] isBlock]} continue
        set pin [term_pin $term]
        if {[get_property $pin is_register_clock]} {
            lappend clock_pins $pin
        }
    }
    if {![llength $clock_pins] || [tree_gate [get_cells -of_objects [lindex $clock_pins 0]]] ne ""} {
        return {}
    }
    set clock [lindex [get_property [lindex $clock_pins 0] clocks] 0]
    if {$clock eq ""} {
        return {}
    }
    set arrivals [lsearch -all -inline -not [lmap pin $clock_pins {slow_arrival $pin}] {}]
    if {![llength $arrivals]} {
        return {}
    }
    expr {[mean $arrivals] - [dict get $clock_means [get_name $clock]]}
}

estimate_parasitics -placement
set clock_means {}
foreach clock [all_clocks] {
    dict set clock_means [get_name $clock] [clock_mean $clock]
}
set late_leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCoreAutoPlaceable] || [llength [cell_inputs $inst]] != 1} continue
    set late [leaf_lateness $inst $clock_means]
    if {$late ne "" && $late > $late_tree_limit} {
        lappend late_leaves $inst
    }
}

set driver_master [[ord::get_db] findMaster $late_tree_driver]
set resized {}
foreach inst $late_leaves {
    set driver [net_driver [[lindex [cell_inputs $inst] 0] getNet]]
    if {$driver eq ""} continue
    set parent [$driver getInst]
    if {[llength [cell_inputs $parent]] != 1 || [[$parent getMaster] getName] eq $late_tree_driver} continue
    if {[$parent getName] in $resized} continue
    puts "late leaves: [$parent getName] from [[$parent getMaster] getName] to $late_tree_driver"
    $parent swapMaster $driver_master
    lappend resized [$parent getName]
}
estimate_parasitics -placement
foreach clock [all_clocks] {
    dict set clock_means [get_name $clock] [clock_mean $clock]
}

set moved 0
foreach inst $late_leaves {
    set late [leaf_lateness $inst $clock_means]
    if {$late eq "" || $late <= $late_tree_limit} {
        puts [format "leaf %s: %s ps after the mean once its driver is larger" [$inst getName] \
                  [expr {$late eq "" ? "-" : [format %.1f $late]}]]
        continue
    }
    set gain [advance_clock [lindex [cell_inputs $inst] 0] $late [expr {$late + $late_tree_overshoot}]]
    puts [format "leaf %s: %.1f ps after the mean, moved %.1f ps up the tree" [$inst getName] $late $gain]
    if {$gain > 0} {
        incr moved
    }
}
puts "late leaves: [llength $late_leaves] late, [llength $resized] drivers resized, $moved moved"

# ------------------------------------------------------------------ late gated trees
# The tree builder balances the trees behind clock gates coarsely, and one gate's
# registers came 44 ps after the mean on placement wires (record R19), among them a
# chain end, whose path to its scan output is a port path. A gate whose registers
# come later than late_tree_limit moves up the tree towards the mean, as far as the
# setup of its enable and its registers keeps the reserve.
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match $stage_one_gates [$inst getName]]} continue
    set registers [gate_registers $inst]
    if {![llength $registers]} continue
    set clock [lindex [get_property [lindex [get_pins -of_objects [lindex $registers 0] -filter "is_register_clock"] 0] clocks] 0]
    if {$clock eq ""} continue
    set target [dict get $clock_means [get_name $clock]]
    if {[registers_arrival $registers] - $target <= $late_tree_limit} continue
    set room [expr {[data_slack [concat $registers [list [get_cells [$inst getName]]]]] - $port_setup_reserve}]
    lassign [clock_registers_at $registers [$inst findITerm CLK] $target $room] before after gain delays
    puts [format "gate %s: %d registers %.1f ps after the mean, then %.1f, moved %.1f ps, %d delay buffers" \
              [$inst getName] [llength $registers] [expr {$before - $target}] [expr {$after - $target}] $gain $delays]
    if {$gain > 0} {
        incr gates_moved
    }
}
puts "late gated trees: $gates_moved gates moved"

# The port budgets count from the mean that the moves above changed.
load_parasitics {estimate_parasitics -placement}
log_reference cts

# ------------------------------------------------------------------ repair
# Hold waits for the global routes, since padding on placement wires overshoots and
# the ports' narrow windows then miss setup.
repair_design
repair_timing -setup -setup_margin $setup_margin($design)
detailed_placement
check_placement -verbose

save_stage cts

# ------------------------------------------------------------------ reports
estimate_parasitics -placement
timing_summary $results/cts_timing.txt "clock tree, placement parasitics"
report_clock_skew > $results/cts_skew.txt
report_checks -path_delay min_max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $results/cts_paths.txt
