# ------------------------------------------------------------------------------
# eco_finish.tcl : final database, extraction and timing of a metal-only change
# ------------------------------------------------------------------------------

source flow/settings.tcl

set ::clock_tree_built 1
load_stage routed read_corners
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ fill
# The fill of the base stays in place, so none is placed. Its count must match the
# base DEF's.
set input [open $::env(BASE)/final.def]
set base_fill 0
set in_components 0
while {[gets $input line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [lindex $line 2] in $fill_cells} {
        incr base_fill
    }
}
close $input

set fill 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        incr fill
    }
}
puts "fill cells: $fill, base $base_fill"
if {$fill != $base_fill} {
    error "eco: $fill fill cells, where the base has $base_fill"
}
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
timing_summary $results/final_timing.txt "metal-only change, routed, extracted parasitics"
report_checks -path_delay min_max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
    > $results/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_limits.txt
report_design_area > $results/final_area.txt
report_cell_usage -file $results/final_cells.txt
