# ------------------------------------------------------------------------------
# fqr_bank_shift.sdc : hash bank partition, scan shift mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------ clock clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ------------------------------------------------------------------ mode
# Shift mode holds the scan enable high, so the chains are timed through the scan inputs.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------ derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The way and path macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# ------------------------------------------------------------------ port loads
# Block views are written without drivers, since the top's own cells drive these pins.
if {![info exists ::abstract_views] || !$::abstract_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ------------------------------------------------------------------ port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set inputs  [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set outputs [all_outputs]
set_input_delay  {*}$core -max 3000 $inputs
set_input_delay  {*}$core -min 0    $inputs
set_output_delay {*}$core -max 3000 $outputs
set_output_delay {*}$core -min 0    $outputs
