# ------------------------------------------------------------------------------
# report.tcl : timing of the final layout on its extracted wires
# ------------------------------------------------------------------------------

source flow/settings.tcl

set ::clock_tree_built 1
load_stage final read_corners
load_parasitics [list read_corner_spef $results/final/$design.spef]
log_reference final

# ------------------------------------------------------------------ constraints
write_sdc $results/final/$design.sdc

# ------------------------------------------------------------------ reports
timing_summary $results/final_timing.txt "routed, extracted parasitics"
report_checks -path_delay min_max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
    > $results/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_limits.txt
report_design_area > $results/final_area.txt
report_cell_usage -file $results/final_cells.txt
