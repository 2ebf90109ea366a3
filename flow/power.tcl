# ------------------------------------------------------------------------------
# power.tcl : power of the final layout at the typical corner
# ------------------------------------------------------------------------------

source flow/settings.tcl

set corner $power_corner
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
read_spef $results/final/$design.spef

set summary [open $results/power.txt w]
puts $summary "corner $corner, input activity $input_activity, macros at their full access rate"

# ------------------------------------------------------------------ power
set_power_activity -input -activity $input_activity
report_power > $results/power_cells.txt
with_output_to_variable text {report_power -format json}
regexp {"Total": \{[^\}]*"total": ([0-9.eE+-]+)} $text -> all
regexp {"Macro": \{[^\}]*"total": ([0-9.eE+-]+)} $text -> macros
set total [expr {$all - $macros}]
puts $summary [format "cells     %8.2f mW" [expr {$total * 1e3}]]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists macro_power($master)]} {
        set total [expr {$total + $macro_power($master)}]
    } elseif {$master eq "fqr_bank"} {
        set total [expr {$total + [partition_power]}]
    }
}
puts $summary [format "total     %8.2f mW" [expr {$total * 1e3}]]

# The top takes each partition's power from this file.
set output [open $results/final/${design}_power.txt w]
puts $output $total
close $output
close $summary
