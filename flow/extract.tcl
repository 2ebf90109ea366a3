# ------------------------------------------------------------------------------
# extract.tcl : routed parasitics of a layout for both corners
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_physical
read_def $::env(LAYOUT_DEF)

# ------------------------------------------------------------------ extraction
foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(SPEF)
