# ------------------------------------------------------------------------------
# abstract.tcl : LEF and timing view of the partition
# ------------------------------------------------------------------------------

source flow/settings.tcl

# One corner a session, since a session with several gives every view the slow
# corner's clock-to-output.
set corner $::env(CORNER)
set stage  $::env(STAGE)
set views  $::env(VIEWS)
file mkdir $views

read_timing
read_db $results/$stage.odb

# The top's cells drive these pins, so the view is written without port drivers.
set ::abstract_views 1
if {$stage eq "placed"} {
    read_constraints
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $views/$design.spef
}

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Mean clock arrival of the registers from the clock pin, and their count, with
# which the top's ECO reckons the mean that flat timing takes.
set registers [lsearch -all -inline -not [lmap pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    expr {[get_property [get_cells -of_objects $pin] is_macro] ? "" : $pin}
}] {}]
set output [open $views/${design}_latency_$corner.txt w]
puts $output [format "%.3f %d" [mean_clock_arrival clk] [llength $registers]]
close $output

if {$corner eq "SS"} {
    write_abstract_lef $views/$design.lef
}
