# ------------------------------------------------------------------------------
# check_spares.tcl : spare clusters of a routed layout against their record
# ------------------------------------------------------------------------------

source flow/settings.tcl

set layout        $::env(SPARES_DEF)
set record_file   $::env(SPARES_RECORD)
set clusters_file $::env(SPARES_CLUSTERS)
set report_file   $::env(SPARES_REPORT)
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
    set lines [lsearch -all -inline -not -glob [split [string trimright [read $input] \n] \n] "#*"]
    close $input
    if {[lindex $lines 0] ne [join $header \t]} {
        fault "[file tail $file] does not start with the header '$header'"
        return {}
    }
    set rows {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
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
    return $rows
}

# ------------------------------------------------------------------ files
lappend notes "spare check of $design in $layout" "record $record_file" "clusters $clusters_file"
foreach file [list $layout $record_file $clusters_file] {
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
        if {$net eq "NULL"} continue
        if {[$net getName] ne "spare_${cluster}_$side"} {
            fault "tie cell $tie drives [$net getName], not the net spare_${cluster}_$side"
        }
        dict set tie_nets $cluster $side $net
        foreach term [$net getITerms] {
            set owner [[$term getInst] getName]
            if {$owner eq $tie} continue
            if {[dict exists $members $owner] && [string match spare_${cluster}_* $owner] && [$term isInputSignal]} continue
            fault "tie net [$net getName] reaches $owner/[[$term getMTerm] getName]"
        }
        foreach port [$net getBTerms] {
            fault "tie net [$net getName] reaches port [$port getName]"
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
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set pin "$name/[[$term getMTerm] getName]"
        set net [$term getNet]
        set net_name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
        if {[$term isOutputSignal] && $net ne "NULL"} {
            breaks $cluster "spare output $pin drives $net_name"
        } elseif {[$term isInputSignal] && ($tie eq "NULL" || $net ne $tie)} {
            breaks $cluster "spare input $pin is tied to $net_name, not to the $side tie of $named"
        }
    }
}

# ------------------------------------------------------------------ masters and clusters
lappend notes "[dict size $clusters] clusters, [dict size $spares] spare cells"
dict for {master count} [dict merge $spare_mix [dict create $spare_tie_high 1 $spare_tie_low 1]] {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    lappend notes [format "  %-22s %4d of %d" $master $found [expr {$count * [dict size $clusters]}]]
    if {$found == 0} {
        fault "no $master among the spares"
    }
}

set centres {}
dict for {cluster centre} $clusters {
    lassign $centre x y
    if {[dict exists $incomplete $cluster]} {
        lappend notes [format "  %s at %8.3f %8.3f incomplete: %s" $cluster $x $y [join [dict get $incomplete $cluster] {, }]]
    } else {
        lappend notes [format "  %s at %8.3f %8.3f complete" $cluster $x $y]
        lappend centres [list $cluster $x $y]
    }
}

# ------------------------------------------------------------------ area
set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0}]
lappend notes [format "spare area %.2f um2, %.2f%% of %.1f um2 of placed cells" $spare_area [expr {100 * $share}] $cell_area]
if {$share < 0.015 || $share > 0.040} {
    fault [format "spare area share %.2f%% lies outside 1.5%% to 4.0%%" [expr {100 * $share}]]
}

# ------------------------------------------------------------------ reach
# Distances count to complete clusters only. Each cluster alone reaches some row
# sites, so a single broken cluster mostly fails the reach as well.
if {![llength $centres] || ![llength $function]} {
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
    lappend notes "[llength $function] cells of the function, $reach_text, limit $spare_reach um"
    if {$worst > $spare_reach} {
        fault [format "%s lies %.2f um from the nearest complete cluster %s, over %.1f um" \
                   $worst_cell $worst $worst_cluster $spare_reach]
    }
}

# ------------------------------------------------------------------ verdict
finish [format "%d clusters, %d spares, %.2f%% of cell area, %s" \
            [dict size $clusters] [dict size $spares] [expr {100 * $share}] $reach_text]
