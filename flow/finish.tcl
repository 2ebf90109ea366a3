# ------------------------------------------------------------------------------
# finish.tcl : fill, final database and netlist
# ------------------------------------------------------------------------------

source flow/settings.tcl

set ::clock_tree_built 1
load_stage eco read_corners
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router's patches go with extraction, so the database is written first.
save_stage final

# ------------------------------------------------------------------ netlist
file mkdir $results/final
write_verilog -remove_cells [concat $tap_master $fill_cells] $results/final/$design.v
