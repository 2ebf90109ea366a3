# ------------------------------------------------------------------------------
# bumps.tcl : bump feed points on the top's M9 straps
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_db $results/grid.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set m9    [[ord::get_db_tech] findLayer M9]

# ------------------------------------------------------------------ straps
foreach net {VDD VSS} {
    set straps($net) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
                lappend straps($net) [list [microns [$box xCenter]] [microns [$box yMin]] [microns [$box yMax]]]
            }
        }
    }
}

# ------------------------------------------------------------------ bumps
# Bumps stand on the pitch over the whole outline, centred, in a checkerboard of the
# two rails. Each feeds its rail's M9 straps along the whole length under its pad,
# which takes a feed point every source_step along each strap.
set columns [expr {int(round([microns [$die dx]] / $bump_pitch))}]
set rows    [expr {int(round([microns [$die dy]] / $bump_pitch))}]
set x0 [expr {([microns [$die dx]] - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {([microns [$die dy]] - ($rows - 1) * $bump_pitch) / 2}]

set points(VDD) {}
set points(VSS) {}
set bumps {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + $column * $bump_pitch}]
        set y [expr {$y0 + $row * $bump_pitch}]
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        lappend bumps [list $net $x $y]
        foreach strap $straps($net) {
            lassign $strap center bottom top
            if {abs($center - $x) > $bump_pad / 2} continue
            set reach [expr {int(floor($bump_pad / 2 / $source_step))}]
            for {set step [expr {-$reach}]} {$step <= $reach} {incr step} {
                set along [expr {$y + $step * $source_step}]
                if {$bottom <= $along && $along <= $top} {
                    lappend points($net) [format {["M9", %.3f, %.3f]} $center $along]
                }
            }
        }
    }
}

# ------------------------------------------------------------------ sign-off sources
set file [open $results/bumps.toml w]
set rule "# [string repeat - 78]"
puts $file $rule
puts $file "# fqr_top_bumps.toml : bump feed points of the top's power mesh"
puts $file $rule
puts $file ""
puts $file "# Written by flow/bumps.tcl from the grid. Bumps on a [format %g $bump_pitch] um pitch\
    with [format %g $bump_pad] um pads:"
foreach bump $bumps {
    puts $file [format "#   %s  %7.3f %7.3f" {*}$bump]
}
puts $file ""
puts $file "\[power\]"
foreach net {VDD VSS} {
    puts $file "sources.$net = \["
    puts $file "    [join $points($net) ",\n    "],"
    puts $file "\]"
}
close $file
puts "bumps: [llength $bumps] in $rows rows of $columns, feed points [llength $points(VDD)] VDD, [llength $points(VSS)] VSS"
