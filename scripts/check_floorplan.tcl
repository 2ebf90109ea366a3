# ------------------------------------------------------------------------------
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ------------------------------------------------------------------------------

source flow/settings.tcl

set layout $::env(FLOORPLAN_DEF)
read_physical
read_def $layout

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set die    [$block getDieArea]
set faults {}
set notes  {}

proc fault {text} {
    lappend ::faults $text
}

proc box_um {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc layer_level {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# ------------------------------------------------------------------ instances
set macros {}
set partitions {}
set cells {}
set spares {}
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} {
        incr fill
    } elseif {[$master getName] eq "fqr_bank"} {
        lappend partitions $inst
    } elseif {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    } else {
        lappend cells $inst
    }
}
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1

# ------------------------------------------------------------------ utilization
# The start utilization counts the function's cells, and the spares fill free
# sites after placement. A routed layout's fill is left out too.
set spare_area 0.0
foreach spare $spares {
    set box [$spare getBBox]
    set spare_area [expr {$spare_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
lappend notes [format "%d spare cells of %.1f um2 left out of the utilization" [llength $spares] $spare_area]
if {$fill > 0} {
    lappend notes "$fill fill cells of a routed layout left out of the utilization"
}
set cell_area 0.0
foreach cell $cells {
    set box [$cell getBBox]
    set cell_area [expr {$cell_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
if {$design eq "fqr_bank"} {
    set macro_area 0.0
    foreach macro $macros {
        set box [$macro getBBox]
        set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
    # A DEF keeps no core area, and the rows' extent leaves out the west macro column,
    # so the core is the die less the margins of the floorplan.
    set core_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0 - 2 * $core_margin)}]
    set utilization [expr {($cell_area + $macro_area) / $core_area}]

    # The outline must come within 3 points of the start utilization and 0.05 of the
    # aspect ratio. Only a macro column taller than the outline at that utilization
    # may set the height instead.
    set tallest 0.0
    foreach macro $macros {
        set tallest [expr {max($tallest, [microns [[$macro getBBox] yMax]] + $core_margin)}]
    }
    set aspect [expr {($die_y1 - $die_y0) / ($die_x1 - $die_x0)}]
    set planned_height [expr {sqrt(($cell_area + $macro_area) / $start_utilization * $bank_aspect)}]
    set column_bound [expr {$tallest > $planned_height}]
    lappend notes [format "utilization %.1f%% against the %.0f%% start, aspect 1:%.3f, tallest column %.2f um of the %.2f um outline at the start%s" \
        [expr {100 * $utilization}] [expr {100 * $start_utilization}] $aspect $tallest $planned_height \
        [expr {$column_bound ? ", height set by the macro columns" : ""}]]
    if {!$column_bound && abs($utilization - $start_utilization) > 0.03} {
        fault [format "utilization %.1f%% is more than 3 points off the %.0f%% start" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
    }
    if {!$column_bound && abs($aspect - $bank_aspect) > 0.05} {
        fault [format "aspect 1:%.3f is more than 0.05 off 1:%.1f" $aspect $bank_aspect]
    }
} else {
    # At the top the partitions fill most of the die, so the spine's free area is held
    # to the start utilization instead.
    set spine_west $die_x0
    set spine_east $die_x1
    foreach partition $partitions {
        lassign [box_um [$partition getBBox]] x0 y0 x1 y1
        if {$x0 <= $die_x0} {
            set spine_west [expr {max($spine_west, $x1)}]
        } else {
            set spine_east [expr {min($spine_east, $x0)}]
        }
    }
    set spine_area [expr {($spine_east - $spine_west) * ($die_y1 - $die_y0)}]
    set spine_cells 0.0
    foreach cell $cells {
        lassign [box_um [$cell getBBox]] x0 y0 x1 y1
        if {$x0 >= $spine_west && $x1 <= $spine_east} {
            set spine_cells [expr {$spine_cells + ($x1 - $x0) * ($y1 - $y0)}]
        }
    }
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] x0 y0 x1 y1
        set spine_area [expr {$spine_area - ($x1 - $x0 + 2 * $macro_halo) * ($y1 - $y0 + 2 * $channel_halo)}]
    }
    set utilization [expr {$spine_cells / $spine_area}]
    lappend notes [format "spine utilization %.1f%% against the %.0f%% start" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]

    # A spine below the start utilization is allowed only where its width is that of
    # an epoch macro column with its halos and the strip beside it.
    set spine_width [expr {$spine_east - $spine_west}]
    lassign [box_um [[lindex $macros 0] getBBox]] x0 y0 x1 y1
    set by_strip [expr {ceil(($x1 - $x0 + 2 * $macro_halo + $spine_strip) / $outline_step_x - 1e-9) * $outline_step_x}]
    if {$utilization > $start_utilization + 0.08} {
        fault [format "spine utilization %.1f%% is above the %.0f%% start" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
    } elseif {$utilization < $start_utilization - 0.08 && $spine_width > $by_strip + 0.001} {
        fault [format "spine of %.3f um is wider than the %.3f um of its macro column and strip, at %.1f%% utilization" \
                   $spine_width $by_strip [expr {100 * $utilization}]]
    } elseif {$utilization < $start_utilization - 0.08} {
        lappend notes [format "spine width %.3f um set by the macro column and strip" $spine_width]
    }
}

# ------------------------------------------------------------------ keep-outs
set halo_y [expr {$design eq "fqr_bank" ? $macro_halo : $channel_halo}]
foreach macro [concat $macros $partitions] {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    set x0 [expr {$x0 - $macro_halo + 0.001}]
    set x1 [expr {$x1 + $macro_halo - 0.001}]
    set y0 [expr {$y0 - $halo_y + 0.001}]
    set y1 [expr {$y1 + $halo_y - 0.001}]
    set inside 0
    foreach cell [concat $cells $spares] {
        lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
        if {$cx0 < $x1 && $x0 < $cx1 && $cy0 < $y1 && $y0 < $cy1} {
            incr inside
        }
    }
    if {$inside} {
        fault "$inside cells lie in the keep-out of [$macro getName]"
    }
}

# ------------------------------------------------------------------ macro orientation
# side of the signal pins
proc pin_side {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set west 0
    set east 0
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$term getBBox]
        if {[microns [$box xCenter]] < ($x0 + $x1) / 2} {
            incr west
        } else {
            incr east
        }
    }
    expr {$west > $east ? "west" : "east"}
}

if {$design eq "fqr_bank"} {
    set facing east
} else {
    set facing west
}
foreach macro $macros {
    if {[pin_side $macro] ne $facing} {
        fault "[$macro getName] turned [$macro getOrient] has its pins to the [pin_side $macro], not toward the logic to the $facing"
    }
}

# ------------------------------------------------------------------ partitions
if {$design eq "fqr_top"} {
    set middle [expr {($die_x0 + $die_x1) / 2}]
    set lows  {}
    set highs {}
    foreach partition $partitions {
        lassign [box_um [$partition getBBox]] x0 y0 x1 y1
        set toward [expr {$x0 < $middle ? "east" : "west"}]
        if {[pin_side $partition] ne $toward} {
            fault "[$partition getName] has its ports to the [pin_side $partition], away from the spine"
        }
        if {$y0 < ($die_y0 + $die_y1) / 2} {
            lappend highs $y1
        } else {
            lappend lows $y0
        }
    }
    set channel [expr {[tcl::mathfunc::min {*}$lows] - [tcl::mathfunc::max {*}$highs]}]
    lappend notes [format "central channel %.3f um" $channel]
    if {$channel > $channel_height} {
        fault [format "central channel %.3f um is wider than %.1f um" $channel $channel_height]
    }
}

# ------------------------------------------------------------------ ports
# interface side, stretch and layers
proc port_rule {pattern side low high layers} {
    global block
    foreach port [$block getBTerms] {
        if {![string match $pattern [$port getName]] || [$port getSigType] in {POWER GROUND}} continue
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                lassign [box_um $box] x0 y0 x1 y1
                set die [$block getDieArea]
                switch $side {
                    east  {set edge [expr {abs($x1 - [microns [$die xMax]]) < 0.001}]; set along [expr {($y0 + $y1) / 2}]}
                    west  {set edge [expr {abs($x0 - [microns [$die xMin]]) < 0.001}]; set along [expr {($y0 + $y1) / 2}]}
                    south {set edge [expr {abs($y0 - [microns [$die yMin]]) < 0.001}]; set along [expr {($x0 + $x1) / 2}]}
                    north {set edge [expr {abs($y1 - [microns [$die yMax]]) < 0.001}]; set along [expr {($x0 + $x1) / 2}]}
                }
                if {!$edge || $along < $low || $along > $high || $layer ni $layers} {
                    fault [format "port %s on %s at %.3f is not on the %s edge between %.3f and %.3f on %s" \
                        [$port getName] $layer $along $side $low $high [join $layers /]]
                }
            }
        }
    }
}

if {$design eq "fqr_bank"} {
    foreach pattern {req_* rsp_* bist_* scan_* clk rst_n ready} {
        port_rule $pattern east 0 $port_window {M4 M6}
    }
} else {
    set channel_low  [tcl::mathfunc::max {*}$highs]
    set channel_high [tcl::mathfunc::min {*}$lows]
    port_rule hdr* west $channel_low $channel_high {M4 M6}
    port_rule res* east $channel_low $channel_high {M4 M6}
    foreach pattern {txp_in_* cfg_* ctl_phase clk rst_n ctl_rst_n scan_* test_mode} {
        port_rule $pattern south $spine_west $spine_east {M5 M7}
    }
    port_rule txp_out_* north $spine_west $spine_east {M5 M7}
}

# ------------------------------------------------------------------ routing layers
set signal_top [lindex [split $signal_layers($design) -] end]
set limit [expr {$design eq "fqr_bank" ? "M6" : "M7"}]
if {[layer_level $signal_top] > [layer_level $limit]} {
    fault "the flow routes signals up to $signal_top, above $limit"
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [layer_level $limit]} {
                fault "port [$port getName] lies on [[$box getTechLayer] getName], above $limit"
            }
        }
    }
}
# A routed layout's wires are read segment by segment.
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layers [dict create]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
            dict set layers [$layer getName] 1
        }
    }
    foreach layer [dict keys $layers] {
        if {[layer_level $layer] > [layer_level $limit]} {
            fault "net [$net getName] is routed on $layer, above $limit"
        }
    }
}
foreach net {VDD VSS} {
    set strap_layers {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                lappend strap_layers [[$box getTechLayer] getName]
            }
        }
    }
    set top_supply [lindex $supply_layers($design) end]
    if {$top_supply ni $strap_layers} {
        fault "$net has no straps on $top_supply"
    }
}

# ------------------------------------------------------------------ scan chains
# A chain is followed from its scan input through each flop's scan input and output,
# past buffers and inverters, to a scan output or a partition's scan input.
# Hold repair can string several delay buffers on a scan input, so up to 16 are passed.
proc chain_end {net} {
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
            return [$port getName]
        }
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] getName] eq "fqr_bank" && [string match scan_in* [[$term getMTerm] getName]]} {
            return "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
    return ""
}

proc scan_input {net} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "SI"} {
            return [$term getInst]
        }
    }
    return ""
}

# buffer or inverter on the chain
proc passing {net depth} {
    if {$depth == 0} {
        return ""
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set inputs  [lsearch -all -inline -not -exact [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : ""}}] {}]
        set outputs [lsearch -all -inline -not -exact [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : ""}}] {}]
        if {[llength $inputs] != 1 || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} continue
        set next [[lindex $outputs 0] getNet]
        if {[chain_end $next] ne "" || [scan_input $next] ne "" || [passing $next [expr {$depth - 1}]] ne ""} {
            return $next
        }
    }
    return ""
}

proc follow {net} {
    set flops 0
    while {$net ne "NULL" && $net ne ""} {
        set end [chain_end $net]
        if {$end ne ""} {
            return [list $flops $end]
        }
        set flop [scan_input $net]
        if {$flop ne ""} {
            incr flops
            set net [[$flop findITerm QN] getNet]
        } else {
            set net [passing $net 16]
        }
        if {$flops > 100000} break
    }
    list $flops ""
}

set chains {}
foreach port [$block getBTerms] {
    if {[string match scan_in* [$port getName]]} {
        lappend chains [list [$port getName] {*}[follow [$port getNet]]]
    }
}
set chains [lsort -dictionary -index 0 $chains]
set lengths {}

if {$design eq "fqr_bank"} {
    foreach chain $chains {
        lassign $chain start flops end
        if {![string match scan_out* $end]} {
            fault "scan chain from $start ends nowhere after $flops flops"
        }
        lappend lengths $flops
    }
    set file [open $results/scan_chains.txt w]
    puts $file [join $lengths \n]
    close $file
} else {
    # The partitions' own chains come from the partition's check.
    set partition_file [file join [file dirname $results] fqr_bank scan_chains.txt]
    if {![file exists $partition_file]} {
        fault "no chain lengths of the partition in $partition_file"
        set partition_chains {}
    } else {
        set partition_chains [split [string trim [read [open $partition_file]]] \n]
    }
    foreach chain $chains {
        lassign $chain start flops end
        if {![regexp {/scan_in\[(\d+)\]$} $end -> index] || $index >= [llength $partition_chains]} {
            fault "scan chain from $start does not enter a partition chain ($end)"
            lappend lengths $flops
            continue
        }
        lappend lengths [expr {$flops + [lindex $partition_chains $index]}]
    }

    # partition chains to top outputs
    foreach partition $partitions {
        foreach term [$partition getITerms] {
            if {![string match scan_out* [[$term getMTerm] getName]]} continue
            lassign [follow [$term getNet]] flops end
            if {![string match scan_out* $end]} {
                fault "[$partition getName]/[[$term getMTerm] getName] reaches no scan output of the top"
            }
        }
    }
}

if {[llength $chains] != $scan_chains($design)} {
    fault "[llength $chains] scan chains, not $scan_chains($design)"
}
if {[llength $lengths]} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    lappend notes "scan chains [llength $lengths], $shortest to $longest flops"
    if {$longest > 1.1 * $shortest} {
        fault "scan chains from $shortest to $longest flops differ by over 10%"
    }
}

# ------------------------------------------------------------------ verdict
foreach note $notes {
    puts "floorplan check: $note"
}
foreach text $faults {
    puts "FLOORPLAN FAIL: $text"
}
if {[llength $faults]} {
    exit 1
}
puts "FLOORPLAN PASS: $design [file tail $layout]"
