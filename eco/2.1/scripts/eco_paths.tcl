# ------------------------------------------------------------------------------
# eco_paths.tcl : worst paths through the registers a metal-only change touches
# ------------------------------------------------------------------------------

source flow/settings.tcl

set ::clock_tree_built 1
load_stage final read_corners
set_propagated_clock [all_clocks]
read_spef $results/final/$design.spef

# ------------------------------------------------------------------ registers
# The used spare registers, from the change's record, and the ready registers
# whose enable term the change rewired.
set registers {}
set input [open $results/used_spares.tsv]
foreach line [lrange [split [string trimright [read $input] \n] \n] 2 end] {
    lassign [split $line \t] name master cluster role
    if {[lindex $role 0] eq "register"} {
        lappend registers [list $name [lindex $role 1]]
    }
}
close $input
foreach port {0 1 2 3} {
    lappend registers [list "u_ingress$port.ready\$_SDFF_PP0_" "u_ingress$port.ready"]
}
if {[llength $registers] == 0} {
    error "eco paths: no register in $results/used_spares.tsv"
}

# ------------------------------------------------------------------ paths
set output [open $results/eco_paths.txt w]
puts $output [format "%-30s %-32s %10s %10s %10s" register instance "in, SS" "out, SS" "hold, FF"]
foreach entry $registers {
    lassign $entry name role
    set inst [get_cells $name]
    set slacks {}
    foreach {direction corner delay} {to SS max from SS max to FF min} {
        if {$direction eq "to"} {
            set paths [find_timing_paths -to [get_pins $name/D] -path_delay $delay -corner $corner]
        } else {
            set paths [find_timing_paths -from [get_pins $name/CLK] -path_delay $delay -corner $corner]
        }
        if {[llength $paths] == 0} {
            error "eco paths: no $delay path $direction $name"
        }
        lappend slacks [format "%.1f" [get_property [lindex $paths 0] slack]]
    }
    puts $output [format "%-30s %-32s %10s %10s %10s" $role $name {*}$slacks]
}
close $output

# The timer's reports are appended to the same file.
foreach entry $registers {
    lassign $entry name role
    set output [open $results/eco_paths.txt a]
    puts $output "\n# ---- $role ($name), worst setup path into it"
    close $output
    report_checks -to [get_pins $name/D] -path_delay max -corner SS -format full \
        -fields {fanout capacitance slew} -digits 1 >> $results/eco_paths.txt
}
