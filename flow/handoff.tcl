# ------------------------------------------------------------------------------
# handoff.tcl : constraints of one mode and grade, and the physical netlist
# ------------------------------------------------------------------------------

source flow/settings.tcl

set mode  $::env(MODE)
set grade $::env(GRADE)
set views $::env(VIEWS)
file mkdir $views

read_timing
read_db $results/final.odb
read_spef $results/final/$design.spef

# The port budgets count from the mean arrival of the routed tree, as at sign-off.
# The written file names the register that each budget refers to, so that it reads
# without the sign-off command's SDC procedures.
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $views/${design}_${mode}_$grade.sdc

# netlist with taps and fill
if {$mode eq "func" && $grade eq "1200"} {
    write_verilog $views/${design}_physical.v
}
