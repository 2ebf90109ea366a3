# ------------------------------------------------------------------------------
# placed_views.tcl : placed netlist and estimated parasitics of a level
# ------------------------------------------------------------------------------

source flow/settings.tcl

set views $::env(VIEWS)
file mkdir $views

read_timing
read_db $results/placed.odb

# No constraints are read, so that clock nets and nets held constant in one mode
# are estimated like all others.
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $views/$design.spef

write_verilog -remove_cells [list $tap_master] $views/$design.v
