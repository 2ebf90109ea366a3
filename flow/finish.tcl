# ------------------------------------------------------------------------------
# finish.tcl : fill, final database, extraction and timing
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

# ------------------------------------------------------------------ extraction
file mkdir $results/final
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules {*}$extraction_options
write_spef $results/final/$design.spef
read_spef $results/final/$design.spef

# ------------------------------------------------------------------ netlist and constraints
write_verilog -remove_cells [concat $tap_master $fill_cells] $results/final/$design.v
write_sdc $results/final/$design.sdc

# ------------------------------------------------------------------ reports
timing_summary $results/final_timing.txt "routed, extracted parasitics"
report_checks -path_delay min_max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
    > $results/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_limits.txt
report_design_area > $results/final_area.txt
report_cell_usage -file $results/final_cells.txt
