# ------------------------------------------------------------------------------
# place.tcl : global placement, repair and detailed placement
# ------------------------------------------------------------------------------

source flow/settings.tcl

set step $::env(STEP)

# ------------------------------------------------------------------ first placement
# flop locations for the stitch
if {$step eq "global"} {
    load_stage scan
    set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)
    global_placement -density $place_density
    save_stage global
    exit
}

# ------------------------------------------------------------------ timing-driven placement and repair
if {$step eq "timing"} {
    load_stage spares
    set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)

    # ports
    buffer_ports -inputs -outputs -buffer_cell $port_buffer

    # A port buffer joins the fence of the registers that alone it serves, which would
    # else keep it out, across the die from both its port and its registers.
    set block [ord::get_db_block]
    foreach port [$block getBTerms] {
        if {[$port getNet] eq "NULL"} continue
        foreach term [[$port getNet] getITerms] {
            set buffer [$term getInst]
            set groups {}
            foreach pin [$buffer getITerms] {
                if {![$pin isInputSignal] && ![$pin isOutputSignal]} continue
                if {[$pin getNet] eq "NULL" || [$pin getNet] eq [$port getNet]} continue
                foreach other [[$pin getNet] getITerms] {
                    if {[$other getInst] ne $buffer} {
                        lappend groups [[$other getInst] getGroup]
                    }
                }
            }
            set groups [lsort -unique $groups]
            if {[llength $groups] == 1 && $groups ne "NULL" && [$buffer getGroup] eq "NULL"} {
                $groups addInst $buffer
            }
        }
    }

    # timing-driven placement
    global_placement -incremental -timing_driven -density $place_density
    save_stage timing

    # repair
    estimate_parasitics -placement
    repair_design
    repair_timing -setup
    save_stage repair
    exit
}

load_stage repair
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)

# ------------------------------------------------------------------ metal revision
# Each bit of the metal revision has a pair of tie cells, of which one drives the
# read multiplexer and the other nothing. The placer leaves the idle one wherever
# it fell, so it is put beside its twin, where a metal-only change rewires the bit.
set block [ord::get_db_block]
set pairs 0
foreach inst [$block getInsts] {
    if {![regexp {^(.*u_metal_revision\.g_bit\\?\[\d+\\?\])\.u_high$} [$inst getName] -> bit]} continue
    set low [$block findInst $bit.u_low]
    if {$low eq "NULL"} {
        error "place: $bit has no low tie"
    }
    set used {}
    set idle {}
    foreach tie [list $inst $low] {
        set net NULL
        foreach term [$tie getITerms] {
            if {[$term isOutputSignal]} {
                set net [$term getNet]
            }
        }
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            lappend used $tie
        } else {
            lappend idle $tie
        }
    }
    if {[llength $used] != 1} {
        error "place: $bit has [llength $used] tie cells with a load, not one"
    }
    lassign [[lindex $used 0] getLocation] x y
    [lindex $idle 0] setLocation [expr {$x + [[[lindex $used 0] getMaster] getWidth]}] $y
    [lindex $idle 0] setPlacementStatus PLACED
    incr pairs
}
puts "place: $pairs metal revision tie pairs placed together"

# ------------------------------------------------------------------ detailed placement
detailed_placement

# The spare clusters' halos are free from here on, for the tree and repair.
set input [open $results/spare_halos.tsv]
set halos [split [string trim [read $input]] \n]
close $input
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[join [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t] in $halos} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed != [llength $halos]} {
    error "place: $removed of [llength $halos] spare halos found"
}
check_placement -verbose
save_stage placed

# ------------------------------------------------------------------ reports
estimate_parasitics -placement

# slack and logic depth of a path
proc path_summary {path_end} {
    set start [$path_end startpoint]
    set launch [get_full_name [$start instance]]
    set depth 0
    set started 0
    foreach pin [lreverse [[$path_end path] pins]] {
        if {!$started} {
            set started [expr {[get_full_name $pin] eq [get_full_name $start]}]
        } elseif {[$pin is_driver] && ![$pin is_top_level_port] && [get_full_name [$pin instance]] ne $launch} {
            incr depth
        }
    }
    list [sta::time_sta_ui [$path_end slack]] $depth [get_full_name $start] [get_full_name [$path_end endpoint]]
}

set summary [open $results/placed_timing.txt w]
puts $summary "corner $corner, mode func, ideal clocks, placement parasitics"
puts $summary [format "wns %.1f ps" [sta::worst_slack -max]]
puts $summary [format "tns %.1f ps" [sta::total_negative_slack -max]]
puts $summary ""
puts $summary "    slack depth  path"
set paths [lmap path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
    path_summary $path_end
}]
foreach path [lrange [lsort -real -index 0 $paths] 0 19] {
    puts $summary [format "%9.1f %5d  %s -> %s" {*}$path]
}

# threshold voltage shares of the standard cells
set flavours [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts $summary ""
dict for {flavour count} $flavours {
    puts $summary [format "cells %-4s %6d  %5.1f%%" ${flavour}VT $count [expr {100.0 * $count / $cells}]]
}
close $summary

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $results/placed_paths.txt
report_design_area > $results/placed_area.txt
