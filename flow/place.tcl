# ------------------------------------------------------------------------------
# place.tcl : global placement, repair and detailed placement
# ------------------------------------------------------------------------------

source flow/settings.tcl

set step $::env(STEP)

# ------------------------------------------------------------------ spare bin relief
# The timing-driven placement fills the bins round the fixed spare clusters to the
# target density again, and took a cluster's bin from 49.5% at the spare stage to
# 60.1%, over the placement density that the spare report holds it to (record
# R19); repair and detailed placement then moved it by less than a point. Cells of
# a cluster's bin that this placement left over the placement density, nearest the
# edge first, move across it into the emptiest neighbouring bin, until the bin comes
# to spare_relief_density or the neighbour does, where it holds a cluster, or comes
# to the placement density elsewhere. Fenced cells stay. Detailed placement
# legalizes the moved cells.
proc relieve_spare_bins {} {
    global results spare_bin spare_relief_density place_density
    set block [ord::get_db_block]
    set bin [ord::microns_to_dbu $spare_bin]

    # area of a box in each bin that it overlaps
    set shares {{x0 y0 x1 y1} {
        upvar 1 bin bin
        set shares {}
        for {set i [expr {$x0 / $bin}]} {$i * $bin < $x1} {incr i} {
            for {set j [expr {$y0 / $bin}]} {$j * $bin < $y1} {incr j} {
                set w [expr {min($x1, ($i + 1) * $bin) - max($x0, $i * $bin)}]
                set h [expr {min($y1, ($j + 1) * $bin) - max($y0, $j * $bin)}]
                if {$w > 0 && $h > 0} {
                    lappend shares "$i,$j" [expr {double($w) * $h}]
                }
            }
        }
        return $shares
    }}

    set rows  [dict create]
    set cells [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach {key area} [apply $shares [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            dict set rows $key [expr {([dict exists $rows $key] ? [dict get $rows $key] : 0) + $area}]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach {key area} [apply $shares [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            dict set cells $key [expr {([dict exists $cells $key] ? [dict get $cells $key] : 0) + $area}]
        }
    }
    set density {{key} {
        upvar 1 rows rows cells cells
        if {![dict exists $rows $key]} {
            return inf
        }
        expr {([dict exists $cells $key] ? [dict get $cells $key] : 0) / [dict get $rows $key]}
    }}

    # the bins that clusters touch
    set cluster_bins {}
    set input [open $results/spare_clusters.tsv]
    gets $input
    while {[gets $input line] >= 0} {
        lassign [split $line \t] cluster x0 y0 x1 y1
        foreach {key area} [apply $shares {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]] {
            lappend cluster_bins $key
        }
    }
    close $input
    set cluster_bins [lsort -unique $cluster_bins]

    set moved 0
    foreach key $cluster_bins {
        set before [apply $density $key]
        if {$before <= $place_density} continue
        lassign [split $key ,] i j
        set neighbours {}
        foreach {di dj} {-1 0 1 0 0 -1 0 1} {
            set other "[expr {$i + $di}],[expr {$j + $dj}]"
            set limit [expr {$other in $cluster_bins ? $spare_relief_density : $place_density}]
            if {[apply $density $other] < $limit} {
                lappend neighbours [list [apply $density $other] $di $dj $other $limit]
            }
        }
        foreach neighbour [lsort -real -index 0 $neighbours] {
            lassign $neighbour - di dj other limit
            set candidates {}
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
                set box [$inst getBBox]
                if {[$box xCenter] / $bin != $i || [$box yCenter] / $bin != $j} continue
                set gap [expr {$di > 0 ? ($i + 1) * $bin - [$box xMax] : $di < 0 ? [$box xMin] - $i * $bin :
                               $dj > 0 ? ($j + 1) * $bin - [$box yMax] : [$box yMin] - $j * $bin}]
                lappend candidates [list $gap $inst]
            }
            foreach entry [lsort -real -index 0 $candidates] {
                if {[apply $density $key] <= $spare_relief_density || [apply $density $other] >= $limit} break
                set inst [lindex $entry 1]
                set box [$inst getBBox]
                set area [expr {double([$box dx]) * [$box dy]}]
                lassign [$inst getLocation] x y
                set margin [ord::microns_to_dbu 0.1]
                if {$di > 0} {
                    set x [expr {($i + 1) * $bin + $margin}]
                } elseif {$di < 0} {
                    set x [expr {$i * $bin - [$box dx] - $margin}]
                } elseif {$dj > 0} {
                    set y [expr {($j + 1) * $bin + $margin}]
                } else {
                    set y [expr {$j * $bin - [$box dy] - $margin}]
                }
                $inst setLocation $x $y
                dict set cells $key [expr {[dict get $cells $key] - $area}]
                dict set cells $other [expr {([dict exists $cells $other] ? [dict get $cells $other] : 0) + $area}]
                incr moved
            }
        }
        puts [format "place: spare bin %s from %.1f%% to %.1f%%" $key [expr {100.0 * $before}] \
                  [expr {100.0 * [apply $density $key]}]]
    }
    puts "place: $moved cells moved out of spare bins"
}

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
    relieve_spare_bins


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
