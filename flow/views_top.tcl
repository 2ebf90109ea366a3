# ------------------------------------------------------------------------------
# views_top.tcl : LEF and timing view of the top level
# ------------------------------------------------------------------------------

source flow/settings.tcl

# One corner a session, as for the partition's views.
set corner $::env(CORNER)
set views  $::env(VIEWS)
file mkdir $views

read_timing
read_db $results/final.odb

# The top's constraints drive every input, the clock port included, and a driving
# cell there goes into every clock-to-output arc of the view. The view is written
# from a copy without those lines.
set input [open constraints/${design}_func.sdc]
set text [read $input]
close $input
regsub -all -line {^set_driving_cell .*$} $text {} text
set constraints $views/${design}_views.sdc
set output [open $constraints w]
puts -nonewline $output $text
close $output

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $results/final/$design.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef $views/$design.lef
}
