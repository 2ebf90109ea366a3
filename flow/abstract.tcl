# ------------------------------------------------------------------------------
# abstract.tcl : LEF and timing view of the placed partition
# ------------------------------------------------------------------------------

source flow/settings.tcl

# One corner a session, since a session with several gives every view the slow
# corner's clock-to-output.
set corner $::env(CORNER)
set views  $results/abstract
file mkdir $views

read_timing
read_db $results/placed.odb

# The top's cells drive these pins, so the view is written without port drivers.
set ::abstract_views 1
read_constraints
estimate_parasitics -placement

write_timing_model -library_name fqr_bank_$corner $views/fqr_bank_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef $views/fqr_bank.lef
}
