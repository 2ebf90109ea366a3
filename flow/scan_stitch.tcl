# ------------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location after placement
# ------------------------------------------------------------------------------

source flow/settings.tcl

load_stage global

set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

# ------------------------------------------------------------------ procedures
# serpentine walk over bands
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {int([microns $y] / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$flop getName] $flop]
    }
    set keyed [lsort -dictionary -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lmap entry $keyed {lindex $entry 3}
}

# balanced consecutive pieces
proc split_even {items count} {
    set pieces {}
    set start 0
    for {set i 0} {$i < $count} {incr i} {
        set end [expr {($i + 1) * [llength $items] / $count}]
        lappend pieces [lrange $items $start [expr {$end - 1}]]
        set start $end
    }
    return $pieces
}

proc distance {inst box} {
    lassign [$inst getLocation] x y
    expr {hypot([$box xCenter] - $x, [$box yCenter] - $y)}
}

# last flop nearest the pin
proc ending_near {chain box} {
    if {[distance [lindex $chain 0] $box] < [distance [lindex $chain end] $box]} {
        return [lreverse $chain]
    }
    return $chain
}

# The flop nearest the chain's end that no clock gate drives moves to the end.
proc end_ungated {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set driver_master ""
        foreach term [[[[lindex $chain $index] findITerm CLK] getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set driver_master [[[$term getInst] getMaster] getName]
            }
        }
        if {![string match ICG* $driver_master]} {
            return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
        }
    }
    return $chain
}

proc output_net {flop} {
    set term [$flop findITerm QN]
    if {[$term getNet] eq "NULL"} {
        $term connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_out"]
    }
    $term getNet
}

# flops linked from a source net
proc link_chain {source flops} {
    set net $source
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
    }
    return $net
}

# Cells left driving nothing by a rewired port, such as the tie and buffer that held
# a scan output low before stitching.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} return
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} return
    }
    set inputs {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_drivers $input
    }
}

proc drive_port {name net} {
    set port [[ord::get_db_block] findBTerm $name]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL" && $old ne $net} {
        remove_dead_drivers $old
    }
}

proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    $port getNet
}

# ------------------------------------------------------------------ chains
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend flops $inst
    }
}
set chains [split_even [serpentine $flops $scan_band] $scan_chains($design)]

# Each chain ends next to its scan output, whose path to the top is timed in every mode.
if {$design eq "fqr_bank"} {
    set index 0
    foreach chain $chains {
        set chain [ending_near $chain [[$block findBTerm scan_out\[$index\]] getBBox]]
        set last [link_chain [port_net scan_in\[$index\]] $chain]
        drive_port scan_out\[$index\] $last
        incr index
    }
} else {
    # Each top chain is one partition chain followed by a segment of top flops. The
    # partition chain takes its input straight from the scan input of the same number,
    # as the RTL connects it, so the stitch rewires no partition input. The segment
    # whose end lies nearest the partition chain's output follows it and turns to end
    # at the scan output.
    set partitions [instances_of fqr_bank]
    set free $chains
    set chains {}
    for {set index 0} {$index < $scan_chains(fqr_top)} {incr index} {
        set partition [lindex $partitions [expr {$index / $scan_chains(fqr_bank)}]]
        set i [expr {$index % $scan_chains(fqr_bank)}]
        set chain_output [$partition findITerm scan_out\[$i\]]
        set pin [$chain_output getBBox]
        set nearest {}
        foreach chain $free {
            set gap [expr {min([distance [lindex $chain 0] $pin], [distance [lindex $chain end] $pin])}]
            lappend nearest [list $gap $chain]
        }
        set chain [lindex [lsort -real -index 0 $nearest] 0 1]
        set free [lsearch -all -inline -not -exact $free $chain]
        set chain [ending_near $chain [[$block findBTerm scan_out\[$index\]] getBBox]]

        # The path from a chain's last flop to its scan output is a port path, and
        # the tree builder balances the trees behind clock gates coarsely: two
        # layouts of release 3.0.4 clocked a gated chain end 43 ps after the mean,
        # over the port skew of 41.65 ps at 833 ps (record R19). A top chain ends
        # on a flop of the ungated tree where it has one. The partition's port skew
        # is 14 ps, so its chains keep their ends.
        set chain [end_ungated $chain]
        lappend chains $chain

        if {[$chain_output getNet] eq "NULL"} {
            $chain_output connect [odb::dbNet_create $block "[$partition getName]_scan_out_$i"]
        }
        set last [link_chain [$chain_output getNet] $chain]
        drive_port scan_out\[$index\] $last
    }
}

set index 0
foreach chain $chains {
    puts "scan chain $index: [llength $chain] flops of this level"
    incr index
}

save_stage stitch
