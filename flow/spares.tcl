# ------------------------------------------------------------------------------
# spares.tcl : spare cell clusters placed after global placement
# ------------------------------------------------------------------------------

source flow/settings.tcl

load_stage stitch

set block [ord::get_db_block]
set db    [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc um {value} {
    expr {[ord::dbu_to_microns $value]}
}

# ------------------------------------------------------------------ cluster
# Cells of one cluster, widest first, packed into spare_rows rows of nearly equal
# width. Each cell keeps the tie of its inputs.
set members {}
dict for {name count} $spare_mix {
    for {set i 1} {$i <= $count} {incr i} {
        lappend members [list $name [string tolower [regsub {_ASAP7_75t_.*$} $name {}]]_$i]
    }
}
lappend members [list $spare_tie_high tie_high] [list $spare_tie_low tie_low]

set sized {}
foreach member $members {
    set master [$db findMaster [lindex $member 0]]
    if {$master eq "NULL"} {
        error "spares: no master [lindex $member 0]"
    }
    lappend sized [list {*}$member [$master getWidth]]
}
set sized [lsort -integer -decreasing -index 2 $sized]

set row_cells   [lrepeat $spare_rows {}]
set row_widths  [lrepeat $spare_rows 0]
foreach member $sized {
    set narrowest 0
    for {set row 1} {$row < $spare_rows} {incr row} {
        if {[lindex $row_widths $row] < [lindex $row_widths $narrowest]} {
            set narrowest $row
        }
    }
    lset row_cells $narrowest [concat [lindex $row_cells $narrowest] [list $member]]
    lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + [lindex $member 2]}]
}
set footprint [tcl::mathfunc::max {*}$row_widths]
set cluster_area 0.0
foreach member $sized {
    set master [$db findMaster [lindex $member 0]]
    set cluster_area [expr {$cluster_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "spares: %d cells a cluster, %.3f um2, %.3f um wide over %d rows" \
          [llength $sized] $cluster_area [um $footprint] $spare_rows]

# ------------------------------------------------------------------ free rows
# Rows are already cut around macros, their halos and blockages. Fixed cells, the
# taps, are taken out of each row's span.
set fixed_spans [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

set free [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set spans [list [list [$box xMin] [$box xMax]]]
    if {[dict exists $fixed_spans $y]} {
        foreach taken [dict get $fixed_spans $y] {
            lassign $taken t0 t1
            set kept {}
            foreach span $spans {
                lassign $span s0 s1
                if {$t1 <= $s0 || $t0 >= $s1} {
                    lappend kept $span
                    continue
                }
                if {$t0 > $s0} {lappend kept [list $s0 $t0]}
                if {$t1 < $s1} {lappend kept [list $t1 $s1]}
            }
            set spans $kept
        }
    }
    dict lappend free $y {*}[lmap span $spans {list {*}$span [$box xMin] [$row getOrient]}]
}
set row_ys [lsort -integer [dict keys $free]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ------------------------------------------------------------------ regions
# A cluster inside a fence joins its group, and none may straddle a fence's edge.
set regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend regions [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc region_of {x0 y0 x1 y1} {
    global regions
    foreach region $regions {
        lassign $region name r0 s0 r1 s1
        if {$x1 <= $r0 || $x0 >= $r1 || $y1 <= $s0 || $y0 >= $s1} continue
        if {$x0 >= $r0 && $x1 <= $r1 && $y0 >= $s0 && $y1 <= $s1} {
            return $name
        }
        return "straddles"
    }
    return ""
}

# ------------------------------------------------------------------ placement density
# Cell area at global placement over row area, in bins of spare_bin, fixed cells
# included. The timing-driven placement, repair and the tree add cells after this
# stage, and the spare report holds every bin that a cluster touches to the
# placement density after detailed placement, so a cluster goes where its bins,
# the cluster with them, stay under spare_density_limit, and into a fuller bin
# only where no such place reaches the row sites.
set footprint_area [expr {$cluster_area * [$block getDefUnits] * [$block getDefUnits]}]
set bin [ord::microns_to_dbu $spare_bin]
set cells_in_bin [dict create]
set row_in_bin   [dict create]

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

foreach row [$block getRows] {
    set box [$row getBBox]
    foreach {key area} [bin_shares [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        dict set row_in_bin $key [expr {[dict exists $row_in_bin $key] ? [dict get $row_in_bin $key] + $area : $area}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach {key area} [bin_shares [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        dict set cells_in_bin $key [expr {[dict exists $cells_in_bin $key] ? [dict get $cells_in_bin $key] + $area : $area}]
    }
}

# highest density of the bins under a cluster's box, the cluster's cells spread
# over the box
proc site_density {x0 y0 x1 y1} {
    global cells_in_bin row_in_bin footprint_area
    set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    set worst 0.0
    foreach {key area} [bin_shares $x0 $y0 $x1 $y1] {
        if {![dict exists $row_in_bin $key]} continue
        set cells [expr {[dict exists $cells_in_bin $key] ? [dict get $cells_in_bin $key] : 0}]
        set worst [expr {max($worst, ($cells + $footprint_area * $area / $box_area) / [dict get $row_in_bin $key])}]
    }
    return $worst
}

# ------------------------------------------------------------------ candidate sites
# Every place where the cluster's rows are free over its width, on a lattice of
# spare_step along the rows and spare_rows rows up.
set step [ord::microns_to_dbu $spare_step]
set candidates {}
for {set index 0} {$index + $spare_rows <= [llength $row_ys]} {incr index $spare_rows} {
    set ys [lrange $row_ys $index [expr {$index + $spare_rows - 1}]]
    if {[lindex $ys end] - [lindex $ys 0] != ($spare_rows - 1) * $row_height} continue
    set common [lmap span [dict get $free [lindex $ys 0]] {lrange $span 0 1}]
    foreach y [lrange $ys 1 end] {
        set next {}
        foreach a $common {
            foreach b [dict get $free $y] {
                set s0 [expr {max([lindex $a 0], [lindex $b 0])}]
                set s1 [expr {min([lindex $a 1], [lindex $b 1])}]
                if {$s1 > $s0} {lappend next [list $s0 $s1]}
            }
        }
        set common $next
    }
    set origin [lindex [dict get $free [lindex $ys 0]] 0 2]
    foreach span $common {
        lassign $span s0 s1
        set first [expr {$origin + int(ceil(double($s0 - $origin) / $site_width)) * $site_width}]
        for {set x $first} {$x + $footprint <= $s1} {incr x $step} {
            set x1 [expr {$x + $footprint}]
            set y1 [expr {[lindex $ys end] + $row_height}]
            set region [region_of $x [lindex $ys 0] $x1 $y1]
            if {$region eq "straddles"} continue
            set cx [expr {($x + $x1) / 2}]
            set cy [expr {([lindex $ys 0] + $y1) / 2}]
            lappend candidates [list $x $index $cx $cy $region [site_density $x [lindex $ys 0] $x1 $y1]]
        }
    }
}
puts "spares: [llength $candidates] candidate sites"

# ------------------------------------------------------------------ targets
# Global placement still lays cells over the macros, so the reach is taken to
# every free row site, on a lattice of spare_step along the rows and two rows up,
# wherever detailed placement may put a cell of the function.
set targets {}
set lattice [expr {2 * $row_height}]
foreach y $row_ys {
    if {($y - [lindex $row_ys 0]) % $lattice} continue
    foreach span [dict get $free $y] {
        lassign $span s0 s1
        for {set x [expr {$s0 + $step / 2}]} {$x < $s1} {incr x $step} {
            lappend targets [list $x [expr {$y + $row_height / 2}]]
        }
    }
}
puts "spares: [llength $targets] row sites to reach"

# targets in buckets of the reach
set reach [ord::microns_to_dbu [expr {$spare_reach - $spare_reach_margin}]]
set buckets [dict create]
set index 0
foreach target $targets {
    lassign $target x y
    dict lappend buckets "[expr {$x / $reach}],[expr {$y / $reach}]" $index
    incr index
}

proc covered {cx cy} {
    global targets reach buckets
    set found {}
    set bx [expr {$cx / $reach}]
    set by [expr {$cy / $reach}]
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key "[expr {$bx + $i}],[expr {$by + $j}]"
            if {![dict exists $buckets $key]} continue
            foreach index [dict get $buckets $key] {
                lassign [lindex $targets $index] x y
                if {abs($x - $cx) + abs($y - $cy) <= $reach} {
                    lappend found $index
                }
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------ cover
# Candidates share row bands, so two clusters overlap only in one band.
proc clashes {candidate others} {
    global footprint
    foreach other $others {
        if {[lindex $other 1] == [lindex $candidate 1] && abs([lindex $other 0] - [lindex $candidate 0]) < $footprint} {
            return 1
        }
    }
    return 0
}

proc reach_counts {picked} {
    global targets reaches
    set counts [lrepeat [llength $targets] 0]
    foreach c $picked {
        foreach index [lindex $reaches $c] {
            lset counts $index [expr {[lindex $counts $index] + 1}]
        }
    }
    return $counts
}

# A site's density, and one more over spare_density_limit, so that such a site
# is taken only where no other reaches its row sites.
proc site_cost {candidate} {
    global spare_density_limit
    set density [lindex $candidate 5]
    expr {$density > $spare_density_limit ? $density + 1.0 : $density}
}

# Greedy cover of the row sites: among the sites under the density limit, the one
# that reaches the most sites not yet reached, the emptier bin first on a near
# tie. Row sites that no such site reaches take the emptiest site that reaches
# any of them. A cluster whose sites all lie within reach of others is then
# dropped.
set reaches {}
foreach candidate $candidates {
    lappend reaches [covered [lindex $candidate 2] [lindex $candidate 3]]
}
set reached [lrepeat [llength $targets] 0]
set left [llength $targets]
set chosen {}
set picked {}
while {$left > 0} {
    set gains {}
    set top_gain(under) 0
    set top_gain(any) 0
    for {set c 0} {$c < [llength $candidates]} {incr c} {
        set gain 0
        if {![clashes [lindex $candidates $c] $chosen]} {
            foreach index [lindex $reaches $c] {
                if {![lindex $reached $index]} {
                    incr gain
                }
            }
        }
        lappend gains $gain
        set top_gain(any) [expr {max($top_gain(any), $gain)}]
        if {[lindex $candidates $c 5] <= $spare_density_limit} {
            set top_gain(under) [expr {max($top_gain(under), $gain)}]
        }
    }
    set pool [expr {$top_gain(under) > 0 ? "under" : "any"}]
    set best -1
    set best_density inf
    for {set c 0} {$c < [llength $candidates]} {incr c} {
        set gain [lindex $gains $c]
        if {$gain == 0 || ($pool eq "under" && $gain < $spare_gain_share * $top_gain($pool))} continue
        if {$pool eq "under" && [lindex $candidates $c 5] > $spare_density_limit} continue
        set density [lindex $candidates $c 5]
        if {$density < $best_density} {
            set best $c
            set best_density $density
        }
    }
    if {$best < 0} {
        set index [lsearch -exact $reached 0]
        error "spares: no free site reaches the row site at [lmap value [lindex $targets $index] {um $value}]"
    }
    lappend chosen [lindex $candidates $best]
    lappend picked $best
    foreach index [lindex $reaches $best] {
        if {![lindex $reached $index]} {
            lset reached $index 1
            incr left -1
        }
    }
}

while 1 {
    set counts [reach_counts $picked]
    set drop -1
    for {set k 0} {$k < [llength $picked]} {incr k} {
        set needed 0
        foreach index [lindex $reaches [lindex $picked $k]] {
            if {[lindex $counts $index] == 1} {
                set needed 1
                break
            }
        }
        if {!$needed} {
            set drop $k
            break
        }
    }
    if {$drop < 0} break
    set picked [lreplace $picked $drop $drop]
    set chosen [lreplace $chosen $drop $drop]
}

# Two clusters whose own row sites one site can reach are merged into it.
proc merge_pair {} {
    upvar #0 picked picked chosen chosen candidates candidates reaches reaches targets targets reach reach
    global spare_density_limit
    set counts [reach_counts $picked]
    for {set k 0} {$k < [llength $picked]} {incr k} {
        for {set j [expr {$k + 1}]} {$j < [llength $picked]} {incr j} {
            set first  [lindex $chosen $k]
            set second [lindex $chosen $j]
            if {abs([lindex $first 2] - [lindex $second 2]) + abs([lindex $first 3] - [lindex $second 3]) > 4 * $reach} continue
            set alone {}
            foreach index [lsort -unique [concat [lindex $reaches [lindex $picked $k]] [lindex $reaches [lindex $picked $j]]]] {
                set others [lindex $counts $index]
                if {$index in [lindex $reaches [lindex $picked $k]]} {incr others -1}
                if {$index in [lindex $reaches [lindex $picked $j]]} {incr others -1}
                if {$others == 0} {
                    lappend alone [lindex $targets $index]
                }
            }
            set rest [lreplace [lreplace $chosen $j $j] $k $k]
            set best -1
            set best_density inf
            for {set c 0} {$c < [llength $candidates]} {incr c} {
                lassign [lindex $candidates $c] x index cx cy
                set reaches_all 1
                foreach target $alone {
                    if {abs([lindex $target 0] - $cx) + abs([lindex $target 1] - $cy) > $reach} {
                        set reaches_all 0
                        break
                    }
                }
                if {!$reaches_all || [clashes [lindex $candidates $c] $rest]} continue
                set density [site_cost [lindex $candidates $c]]
                if {$density < $best_density} {
                    set best $c
                    set best_density $density
                }
            }
            set worst_pair [expr {max([site_cost $first], [site_cost $second])}]
            if {$best >= 0 && $best_density <= max($worst_pair, $spare_density_limit)} {
                set picked [concat [lreplace [lreplace $picked $j $j] $k $k] $best]
                set chosen [concat $rest [list [lindex $candidates $best]]]
                return 1
            }
        }
    }
    return 0
}
while {[merge_pair]} {}

puts "spares: [llength $chosen] clusters reach every row site"

# ------------------------------------------------------------------ least amount
# Where the reach needs fewer clusters than the least spare area does, the others
# go where most cells of the function, at global placement, are reached by one
# cluster alone, so that a fix in the busiest logic finds twice the spares, and
# only where their bins stay under the density limit.
if {[llength $chosen] < $spare_clusters_min($design)} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set box [$inst getBBox]
        lappend cells [list [$box xCenter] [$box yCenter]]
    }
    proc cells_reached {cx cy} {
        global cells reach
        set found {}
        set index 0
        foreach cell $cells {
            if {abs([lindex $cell 0] - $cx) + abs([lindex $cell 1] - $cy) <= $reach} {
                lappend found $index
            }
            incr index
        }
        return $found
    }
    set near [lrepeat [llength $cells] 0]
    foreach cluster $chosen {
        foreach index [cells_reached [lindex $cluster 2] [lindex $cluster 3]] {
            lset near $index [expr {[lindex $near $index] + 1}]
        }
    }
    # one site in each bin stands for the bin
    set sample [dict create]
    foreach candidate $candidates {
        set key "[expr {[lindex $candidate 2] / $bin}],[expr {[lindex $candidate 3] / $bin}]"
        if {![dict exists $sample $key] || [lindex $candidate 5] < [lindex [dict get $sample $key] 5]} {
            dict set sample $key $candidate
        }
    }
    while {[llength $chosen] < $spare_clusters_min($design)} {
        set best {}
        set best_gain -1
        dict for {key candidate} $sample {
            if {[clashes $candidate $chosen] || [lindex $candidate 5] > $spare_density_limit} continue
            set gain 0
            foreach index [cells_reached [lindex $candidate 2] [lindex $candidate 3]] {
                if {[lindex $near $index] == 1} {
                    incr gain
                }
            }
            if {$gain > $best_gain} {
                set best $candidate
                set best_gain $gain
            }
        }
        if {$best eq ""} {
            error "spares: no site under the density limit for cluster [expr {[llength $chosen] + 1}]"
        }
        lappend chosen $best
        foreach index [cells_reached [lindex $best 2] [lindex $best 3]] {
            lset near $index [expr {[lindex $near $index] + 1}]
        }
    }
}
puts "spares: [llength $chosen] clusters"
set over [lmap cluster $chosen {expr {[lindex $cluster 5] > $spare_density_limit ? [lindex $cluster 5] : [continue]}}]
puts [format "spares: %d clusters over the density limit of %.2f" [llength $over] $spare_density_limit]

# ------------------------------------------------------------------ instances
# Clusters are named from south-west to north-east. Inputs of the AND-OR family and
# the NAND go to the high tie and all others, the registers' clocks included, to
# the low one, so that each tie carries about half of the cluster's inputs.
set chosen [lsort -integer -index 2 $chosen]
set chosen [lsort -integer -index 3 $chosen]

proc tie_side {master} {
    global spare_high_inputs
    expr {[regsub {_ASAP7_75t_.*$} $master {}] in $spare_high_inputs ? "high" : "low"}
}

set record [open $results/spares.tsv w]
puts $record "instance\tmaster\tcluster\tx_um\ty_um\torient"
set summary [open $results/spare_clusters.tsv w]
puts $summary "cluster\tx0_um\ty0_um\tx1_um\ty1_um\tregion\tbin_density"

# The timing-driven placement fills each bin to the target density around the
# fixed cells, so a cluster would lift its bins over it. A hard blockage around
# each cluster keeps that room free of cells until detailed placement, which
# removes the blockages that spare_halos.tsv lists.
set halo_x [ord::microns_to_dbu $spare_halo]
set halo_y [expr {$spare_halo_rows * $row_height}]
set halos [open $results/spare_halos.tsv w]

set number 0
set spare_count 0
foreach candidate $chosen {
    lassign $candidate left index cx cy region density
    incr number
    set cluster [format "c%02d" $number]
    set group [expr {$region eq "" ? "NULL" : [$block findGroup $region]}]

    set ties [dict create]
    foreach side {high low} {
        dict set ties $side [odb::dbNet_create $block "spare_${cluster}_$side"]
    }

    for {set row 0} {$row < $spare_rows} {incr row} {
        set y [lindex $row_ys [expr {$index + $row}]]
        set orient [lindex [dict get $free $y] 0 3]
        set x $left
        foreach member [lindex $row_cells $row] {
            lassign $member master_name suffix width
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master "spare_${cluster}_$suffix"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            if {$group ne "NULL"} {
                $group addInst $inst
            }
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {$suffix eq "tie_high" || $suffix eq "tie_low"} {
                    if {[$mterm getIoType] eq "OUTPUT"} {
                        $term connect [dict get $ties [string range $suffix 4 end]]
                    }
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $term connect [dict get $ties [tie_side $master_name]]
                }
            }
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
            puts $record [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] $master_name $cluster \
                              [um $x] [um $y] $orient]
            incr spare_count
            incr x $width
        }
    }
    dict for {side net} $ties {
        $net setDoNotTouch 1
    }
    set y0 [lindex $row_ys $index]
    set y1 [expr {[lindex $row_ys [expr {$index + $spare_rows - 1}]] + $row_height}]
    puts $summary [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s\t%.3f" $cluster [um $left] [um $y0] \
                       [um [expr {$left + $footprint}]] [um $y1] [expr {$region eq "" ? "-" : $region}] \
                       $density]

    # halo, clipped to the core
    set core [$block getCoreArea]
    set halo [list [expr {max([$core xMin], $left - $halo_x)}] [expr {max([$core yMin], $y0 - $halo_y)}] \
                   [expr {min([$core xMax], $left + $footprint + $halo_x)}] [expr {min([$core yMax], $y1 + $halo_y)}]]
    odb::dbBlockage_create $block {*}$halo
    puts $halos [join $halo \t]
}
close $record
close $summary
close $halos
global_connect

# ------------------------------------------------------------------ reach
# Worst distance from a row site to the nearest cluster's centre.
set worst 0
foreach target $targets {
    lassign $target x y
    set nearest inf
    foreach candidate $chosen {
        set nearest [expr {min($nearest, abs($x - [lindex $candidate 2]) + abs($y - [lindex $candidate 3]))}]
    }
    set worst [expr {max($worst, $nearest)}]
}
set cells_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] && ![string match spare_* [$inst getName]]} continue
    set cells_area [expr {$cells_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of %.1f um2 of cells at global placement, worst reach %.1f um" \
          [llength $chosen] $spare_count [expr {[llength $chosen] * $cluster_area}] \
          [expr {100.0 * [llength $chosen] * $cluster_area / $cells_area}] $cells_area [um $worst]]

save_stage spares
