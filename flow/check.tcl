# ------------------------------------------------------------------------------
# check.tcl : constraints, macros and supplies of a saved stage
# ------------------------------------------------------------------------------

source flow/settings.tcl

set stage  $::env(STAGE)
set faults {}

# ------------------------------------------------------------------ constraints
# Every pattern in the constraints must match something, so the getters stop on a
# pattern that finds nothing while the file is read.
set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach getter $getters {
    rename $getter checked_$getter
    proc $getter {args} [string map [list GETTER $getter] {
        set options  {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-filter -of_objects}} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {![llength [checked_GETTER {*}$options $pattern]]} {
                error "GETTER $pattern matches nothing"
            }
        }
        set found [checked_GETTER {*}$args]
        if {![llength $found]} {
            error "GETTER $args matches nothing"
        }
        return $found
    }]
}

# The functional constraints come last, so that the endpoints below are timed by them.
read_timing
read_db $results/$stage.odb
foreach mode {shift func} {
    if {[catch {read_sdc constraints/${design}_$mode.sdc} message]} {
        lappend faults "constraints of $mode: $message"
    }
}

foreach getter $getters {
    rename $getter {}
    rename checked_$getter $getter
}

# ------------------------------------------------------------------ endpoints
with_output_to_variable report {check_setup -unconstrained_endpoints}
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count] && $count > 0} {
    lappend faults "timing: $count unconstrained endpoints"
}

# ------------------------------------------------------------------ macros
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    if {[$macro getOrient] ni {R0 MY MX R180}} {
        lappend faults "macro $name is turned [$macro getOrient]"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set one   [[lindex $macros $i] getBBox]
        set other [[lindex $macros $j] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] &&
            [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# ------------------------------------------------------------------ supplies
set floating 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    lappend faults "supplies: $floating supply pins on no net"
}
# Cells sit on the rails only once detailed placement has legalized them.
set grid_only [expr {$stage in {floorplan grid scan global stitch timing repair} ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_only} message]} {
        lappend faults "supplies: $net grid is not connected ($message)"
    }
}

# ------------------------------------------------------------------ verdict
foreach fault $faults {
    puts "CHECK FAIL: $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "CHECK PASS: $design $stage"
