# ------------------------------------------------------------------------------
# check_spares.tcl : spare clusters of a routed layout against their record
# ------------------------------------------------------------------------------

source flow/settings.tcl

set layout        $::env(SPARES_DEF)
set record_file   $::env(SPARES_RECORD)
set clusters_file $::env(SPARES_CLUSTERS)
set report_file   $::env(SPARES_REPORT)
set placed        $::env(SPARES_PLACED)
set used_file     [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
set changed       [expr {$used_file ne ""}]
set notes  {}
set faults {}
set incomplete [dict create]

proc fault {text} {
    lappend ::faults $text
}

# fault of an incomplete cluster
proc breaks {cluster text} {
    fault $text
    if {$cluster ne ""} {
        dict lappend ::incomplete $cluster $text
    }
}

# report, verdict and exit
proc finish {summary} {
    global notes faults design report_file
    set lines [concat $notes [lmap text $faults {string cat "fault: " $text}]]
    set reasons [lrange $faults 0 4]
    if {[llength $faults] > 5} {
        lappend reasons "and [expr {[llength $faults] - 5}] more"
    }
    if {[llength $faults]} {
        lappend lines "SPARES FAIL $design: [join $reasons {; }]"
    } else {
        lappend lines "SPARES PASS $design $summary"
    }
    set report [open $report_file w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
    if {[llength $faults]} {
        exit 1
    }
}

# rows of a record, numbers checked
proc read_record {file header numbers} {
    set input [open $file]
    set lines [split [string trimright [read $input] \n] \n]
    close $input
    set rows {}
    set number 0
    set headed 0
    foreach line $lines {
        incr number
        if {[string match "#*" $line]} continue
        if {!$headed} {
            if {$line ne [join $header \t]} {
                break
            }
            set headed 1
            continue
        }
        set fields [split $line \t]
        set parsed [expr {[llength $fields] == [llength $header]}]
        foreach column $numbers {
            set parsed [expr {$parsed && [string is double -strict [lindex $fields $column]]}]
        }
        if {$parsed} {
            lappend rows $fields
        } else {
            fault "[file tail $file] line $number unparsed: '$line'"
        }
    }
    if {!$headed} {
        fault "[file tail $file] does not start with the header '$header'"
        return {}
    }
    return $rows
}

# ------------------------------------------------------------------ files
lappend notes "spare check of $design in $layout" "record $record_file" "clusters $clusters_file" \
    "bin density after detailed placement in $placed"
set files [list $layout $placed $record_file $clusters_file]
if {$changed} {
    lappend notes "used spares $used_file"
    lappend files $used_file
}
foreach file $files {
    if {![file readable $file]} {
        fault "no file $file"
    }
}
if {[llength $faults]} {
    finish ""
}

# ------------------------------------------------------------------ records
read_physical
set clusters [dict create]
foreach row [read_record $clusters_file {cluster x0_um y0_um x1_um y1_um region bin_density} {1 2 3 4 6}] {
    lassign $row cluster x0 y0 x1 y1
    dict set clusters $cluster [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set members [dict create]
foreach row [read_record $record_file {instance master cluster x_um y_um orient} {3 4}] {
    lassign $row name master cluster x y orient
    if {![string match spare_${cluster}_* $name] || ![dict exists $clusters $cluster] || [dict exists $members $name]} {
        fault "record line of $name names no cluster of its own, or repeats"
        continue
    }
    set orient [string map {N R0 FS MX FN MY S R180} $orient]
    dict set members $name [list $master $cluster [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $orient]
}
if {![dict size $members] || ![dict size $clusters]} {
    fault "the records hold [dict size $members] spares in [dict size $clusters] clusters"
}

# ------------------------------------------------------------------ used record
# A changed level names the spares that its change used and, for each, the pins
# that the change connected. Every other spare must stay as the stage left it.
set used [dict create]
if {$changed} {
    foreach row [read_record $used_file {instance master cluster role pins} {}] {
        lassign $row name master cluster role pins
        set pins [split $pins ,]
        if {![dict exists $members $name]} {
            fault "used record names $name, not a spare of the stage record"
        } elseif {[dict exists $used $name]} {
            fault "used record repeats $name"
        } elseif {$cluster ne [lindex [dict get $members $name] 1]} {
            fault "used record puts $name in $cluster, the stage record in [lindex [dict get $members $name] 1]"
        } elseif {[string trim $role] eq "" || ![llength $pins] || "" in $pins
                  || [llength [lsort -unique $pins]] != [llength $pins]} {
            fault "used record line of $name has no role, or an empty or repeated pin in '[join $pins ,]'"
        } else {
            dict set used $name [list $master $role $pins]
        }
    }
}

# ------------------------------------------------------------------ layout
if {[catch {read_def $layout} message]} {
    fault "$layout could not be read: $message"
    finish ""
}
set block [ord::get_db_block]

# Fill, decap and tap cells are left out of the cell area, and tie cells, with
# them, out of the cells that the spares must reach.
set spares [dict create]
set counts [dict create]
set function {}
set cell_area  0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set spare [string match spare_* [$inst getName]]
    if {$spare} {
        dict set spares [$inst getName] $inst
        dict incr counts [$master getName]
        set spare_area [expr {$spare_area + $area}]
    }
    if {![$inst isPlaced] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {!$spare && ![regexp {^TIE(HI|LO)} [$master getName]]} {
        lappend function $inst
    }
}
if {![dict size $spares]} {
    fault "$layout holds no spare cell"
}

# ------------------------------------------------------------------ record against layout
# The reader takes a DEF's FIXED as FIRM, so isFixed stands for FIXED here.
dict for {name member} $members {
    lassign $member master cluster x y orient
    if {![dict exists $spares $name]} {
        breaks $cluster "$name removed"
        continue
    }
    set inst [dict get $spares $name]
    if {[[$inst getMaster] getName] ne $master} {
        breaks $cluster "$name resized from $master to [[$inst getMaster] getName]"
    }
    lassign [$inst getLocation] at_x at_y
    if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
        breaks $cluster [format "%s moved from %.3f %.3f %s to %.3f %.3f %s" $name \
                             [microns $x] [microns $y] $orient [microns $at_x] [microns $at_y] [$inst getOrient]]
    }
    if {![$inst isFixed]} {
        fault "$name is [$inst getPlacementStatus], not FIXED"
    }
}
foreach name [dict keys $spares] {
    if {![dict exists $members $name]} {
        fault "$name is not in the record"
    }
}

dict for {name entry} $used {
    lassign $entry master role pins
    if {![dict exists $spares $name]} {
        fault "used record names $name, which the layout does not hold"
        dict unset used $name
        continue
    }
    set placed [[[dict get $spares $name] getMaster] getName]
    if {$master ne $placed} {
        fault "used record gives $name as $master, placed as $placed"
    }
    set own {}
    foreach term [[dict get $spares $name] getITerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            lappend own [[$term getMTerm] getName]
        }
    }
    foreach pin $pins {
        if {$pin ni $own} {
            fault "used record lists $name/$pin, a pin that $placed does not have"
        }
    }
}

# ------------------------------------------------------------------ ties
# A cluster's tie nets are taken from its tie cells' outputs, so that a tie net
# of another name is reported once and not again at every input on it.
set tie_nets [dict create]
foreach cluster [dict keys $clusters] {
    dict set tie_nets $cluster [dict create]
    foreach side {high low} {
        set tie spare_${cluster}_tie_$side
        if {![dict exists $spares $tie]} continue
        set net NULL
        foreach term [[dict get $spares $tie] getITerms] {
            if {[$term isOutputSignal]} {
                set net [$term getNet]
            }
        }
        if {$net eq "NULL"} {
            if {[dict exists $used $tie]} {
                fault "used tie cell $tie drives nothing"
            }
            continue
        }
        if {[$net getName] ne "spare_${cluster}_$side"} {
            fault "tie cell $tie drives [$net getName], not the net spare_${cluster}_$side"
        }
        dict set tie_nets $cluster $side $net
        set loads {}
        foreach term [$net getITerms] {
            set owner [[$term getInst] getName]
            if {$owner eq $tie} continue
            if {[dict exists $members $owner] && [string match spare_${cluster}_* $owner] && [$term isInputSignal]} continue
            lappend loads "tie net [$net getName] reaches $owner/[[$term getMTerm] getName]"
        }
        foreach port [$net getBTerms] {
            lappend loads "tie net [$net getName] reaches port [$port getName]"
        }
        if {![dict exists $used $tie]} {
            foreach text $loads {
                fault $text
            }
        } elseif {![llength $loads]} {
            fault "used tie cell $tie reaches only spare inputs of $cluster"
        }
    }
}

dict for {name inst} $spares {
    set named [lindex [split $name _] 1]
    if {$name in [list spare_${named}_tie_high spare_${named}_tie_low]} continue
    set cluster [expr {[dict exists $members $name] ? $named : ""}]
    # Inputs of the AND-OR family and the NAND go to the high tie, all others low.
    set side [expr {[regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}] in $spare_high_inputs ? "high" : "low"}]
    set tie NULL
    if {[dict exists $tie_nets $named $side]} {
        set tie [dict get $tie_nets $named $side]
    }
    set changes [dict create]
    set pins    [expr {[dict exists $used $name] ? [lindex [dict get $used $name] 2] : {}}]
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set pin_name [[$term getMTerm] getName]
        set pin      "$name/$pin_name"
        set listed   [expr {$pin_name in $pins}]
        set net [$term getNet]
        set net_name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
        if {[$term isOutputSignal] && $net ne "NULL"} {
            dict set changes $pin_name "spare output $pin drives $net_name"
            if {$listed && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                fault "used output $pin drives $net_name, which has no load"
            }
        } elseif {[$term isInputSignal] && ($tie eq "NULL" || $net ne $tie)} {
            dict set changes $pin_name "spare input $pin is tied to $net_name, not to the $side tie of $named"
            if {$listed && $net eq "NULL"} {
                fault "used input $pin is unconnected"
            }
        } elseif {$listed} {
            fault "used pin $pin is still [expr {$net eq "NULL" ? "unconnected" : "on $net_name"}]"
        }
    }

    # faults by mode
    if {!$changed} {
        dict for {pin_name text} $changes {
            breaks $cluster $text
        }
    } elseif {![dict exists $used $name]} {
        if {[dict size $changes]} {
            breaks $cluster "used spare outside the used record, [join [dict values $changes] {, }]"
        }
    } else {
        dict for {pin_name text} $changes {
            if {$pin_name ni $pins} {
                fault "pin not listed as used, $text"
            }
        }
    }
}

# ------------------------------------------------------------------ masters and clusters
set used_counts    [dict create]
set used_clusters  [dict create]
set used_area      0.0
dict for {name entry} $used {
    set master [[dict get $spares $name] getMaster]
    dict incr used_counts [$master getName]
    dict lappend used_clusters [lindex [dict get $members $name] 1] $name
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

lappend notes "[dict size $clusters] clusters, [dict size $spares] spare cells"
if {$changed} {
    lappend notes [format "  %-22s %6s %6s %6s %9s" master stage placed used remaining]
}
dict for {master count} [dict merge $spare_mix [dict create $spare_tie_high 1 $spare_tie_low 1]] {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    set taken [expr {[dict exists $used_counts $master] ? [dict get $used_counts $master] : 0}]
    if {$changed} {
        lappend notes [format "  %-22s %6d %6d %6d %9d" $master [expr {$count * [dict size $clusters]}] \
                           $found $taken [expr {$found - $taken}]]
    } else {
        lappend notes [format "  %-22s %4d of %d" $master $found [expr {$count * [dict size $clusters]}]]
    }
    if {$found == 0} {
        fault "no $master among the spares"
    }
}

# A cluster with a used member is not complete, though its other spares remain.
set centres {}
dict for {cluster centre} $clusters {
    lassign $centre x y
    set state {}
    if {[dict exists $used_clusters $cluster]} {
        lappend state "used [join [lsort [dict get $used_clusters $cluster]] {, }]"
    }
    if {[dict exists $incomplete $cluster]} {
        lappend state "incomplete: [join [dict get $incomplete $cluster] {, }]"
    }
    if {[llength $state]} {
        lappend notes [format "  %s at %8.3f %8.3f %s" $cluster $x $y [join $state {, }]]
    } else {
        lappend notes [format "  %s at %8.3f %8.3f complete" $cluster $x $y]
        lappend centres [list $cluster $x $y]
    }
}
if {$changed} {
    lappend notes "spares used [dict size $used], remaining [expr {[dict size $spares] - [dict size $used]}],\
                   complete clusters [llength $centres] of [dict size $clusters]"
}

# ------------------------------------------------------------------ area
set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0}]
lappend notes [format "spare area %.2f um2, %.2f%% of %.1f um2 of placed cells" $spare_area [expr {100 * $share}] $cell_area]
if {$changed} {
    set remaining_area [expr {$spare_area - $used_area}]
    lappend notes [format "remaining spare area %.2f um2, %.2f%% of placed cells" $remaining_area \
                       [expr {$cell_area > 0 ? 100 * $remaining_area / $cell_area : 0}]]
} elseif {$share < 0.015 || $share > 0.040} {
    fault [format "spare area share %.2f%% lies outside 1.5%% to 4.0%%" [expr {100 * $share}]]
}

# ------------------------------------------------------------------ reach
# Distances count to complete clusters only. Each cluster alone reaches some row
# sites, so a single broken cluster mostly fails the reach as well. On a changed
# level the reach and the area are figures, since their limits hold for an
# all-layer base.
if {$changed && ![llength $centres] && [llength $function]} {
    set reach_text "no reach"
    lappend notes "[llength $function] cells of the function, no complete cluster"
} elseif {![llength $centres] || ![llength $function]} {
    fault "no reach: [llength $centres] complete clusters, [llength $function] cells of the function"
    set reach_text "no reach"
} else {
    set worst -1
    foreach inst $function {
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        set nearest inf
        foreach centre $centres {
            lassign $centre cluster cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_cluster $cluster
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [$inst getName]
            set worst_cluster $nearest_cluster
        }
    }
    set reach_text [format "worst reach %.2f um, %s to %s" $worst $worst_cell $worst_cluster]
    if {$changed} {
        lappend notes "[llength $function] cells of the function, $reach_text, no limit on a changed level"
    } else {
        lappend notes "[llength $function] cells of the function, $reach_text, limit $spare_reach um"
    }
    if {!$changed && $worst > $spare_reach} {
        fault [format "%s lies %.2f um from the nearest complete cluster %s, over %.1f um" \
                   $worst_cell $worst $worst_cluster $spare_reach]
    }
}

# ------------------------------------------------------------------ bin density
# Cell area over row area in the bins of spare_bin that each cluster touches,
# after detailed placement, in a database of its own. Fill and decap cells are
# left out, and taps and spares counted. Placement holds a bin to place_density,
# and no cluster may take a bin above it.
set placed_db [odb::dbDatabase_create]
foreach lef [concat [list $tech_lef] $cell_lefs [lmap master $macro_masters($design) {string cat $platform/lef/$master.lef}]] {
    odb::read_lef $placed_db $lef
}
if {$design eq "fqr_top"} {
    odb::read_lef $placed_db [dict get $partition_views lef]
}
if {[catch {odb::read_def [$placed_db getTech] $placed} placed_chip] || $placed_chip eq "NULL"} {
    fault "$placed could not be read"
    finish ""
}
set placed_block [$placed_chip getBlock]

set bin [ord::microns_to_dbu $spare_bin]
set row_area  [dict create]
set bin_cells [dict create]

# area of a box in each bin that it overlaps
proc bin_shares {x0 y0 x1 y1} {
    global bin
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
}

foreach row [$placed_block getRows] {
    set box [$row getBBox]
    foreach {key area} [bin_shares [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        dict set row_area $key [expr {[dict exists $row_area $key] ? [dict get $row_area $key] + $area : $area}]
    }
}
foreach inst [$placed_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    foreach {key area} [bin_shares [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        dict set bin_cells $key [expr {[dict exists $bin_cells $key] ? [dict get $bin_cells $key] + $area : $area}]
    }
}

set cluster_boxes [dict create]
dict for {name member} $members {
    lassign $member master cluster x y orient
    set inst [$placed_block findInst $name]
    if {$inst eq "NULL"} {
        fault "$name is not in $placed"
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $cluster_boxes $cluster]} {
        dict set cluster_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign [dict get $cluster_boxes $cluster] x0 y0 x1 y1
        dict set cluster_boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                             [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}

set densest 0.0
set densest_cluster ""
lappend notes [format "  %-8s %-10s %8s %8s" cluster bin density target]
dict for {cluster box} $cluster_boxes {
    set worst -1.0
    foreach {key area} [bin_shares {*}$box] {
        if {![dict exists $row_area $key]} continue
        set density [expr {([dict exists $bin_cells $key] ? [dict get $bin_cells $key] : 0) / [dict get $row_area $key]}]
        if {$density > $worst} {
            set worst $density
            set worst_key $key
        }
    }
    if {$worst < 0} {
        fault "cluster $cluster lies in no bin with rows"
        continue
    }
    lappend notes [format "  %-8s %-10s %7.1f%% %7.1f%%" $cluster $worst_key [expr {100 * $worst}] [expr {100 * $place_density}]]
    if {$worst > $place_density} {
        fault [format "cluster %s lifts bin %s to %.1f%%, over the placement density of %.1f%%" \
                   $cluster $worst_key [expr {100 * $worst}] [expr {100 * $place_density}]]
    }
    if {$worst > $densest} {
        set densest $worst
        set densest_cluster $cluster
    }
}
set density_text [format "densest cluster bin %.1f%% (%s), target %.1f%%" [expr {100 * $densest}] \
                      $densest_cluster [expr {100 * $place_density}]]

# ------------------------------------------------------------------ verdict
if {$changed} {
    set summary [format "changed level, spares used %d, remaining %d, complete clusters %d, %.2f%% of cell area, %s" \
                     [dict size $used] [expr {[dict size $spares] - [dict size $used]}] [llength $centres] \
                     [expr {100 * $share}] $reach_text]
} else {
    set summary [format "%d clusters, %d spares, %.2f%% of cell area, %s, %s" \
                     [dict size $clusters] [dict size $spares] [expr {100 * $share}] $reach_text $density_text]
}
finish $summary
