# ------------------------------------------------------------------------------
# netlist.tcl : gate netlist of a stage, and a copy without scan outputs
# ------------------------------------------------------------------------------

source flow/settings.tcl

set stage $::env(STAGE)
read_db $results/$stage.odb

set physical_only [list $tap_master]
write_verilog -remove_cells $physical_only $results/$stage.v

# The copy for the equivalence check leaves out the scan outputs, which the RTL
# ties low before stitching.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells $physical_only $results/${stage}_functional.v
