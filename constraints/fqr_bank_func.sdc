# ------------------------------------------------------------------------------
# fqr_bank_func.sdc : hash bank partition, functional mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------ speed grade
# One file serves both speed grades. The core period in ps comes from the sign-off
# mode or the flow (909 at 1.1 GHz, 833 at 1.2 GHz), and every budget is a share of
# its clock's period.
set period $::env(CLK_PERIOD_PS)

# ------------------------------------------------------------------ clock clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ------------------------------------------------------------------ mode
# Functional mode holds the scan enable low, so only capture paths are timed.
set_case_analysis 0 [get_ports scan_en]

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

# Responses leave edge flops and cross the spine into the top's response crossbar
# register through a four-way select, which takes the top some 240 ps with setup.
set responses [get_ports rsp_*]
set_output_delay {*}$core -max 300 $responses
set_output_delay {*}$core -min 0   $responses

# Requests, control, BIST and scan ports are registered on both sides and share the
# cycle equally, rounded up as at the top.
set half_cycle [expr {0.50056 * $period}]
set control_inputs  [get_ports {req_* rst_n bist_start bist_inject[*] scan_in[*]}]
set control_outputs [get_ports {ready bist_done bist_fail[*] scan_out[*]}]
set_input_delay  {*}$core -max $half_cycle $control_inputs
set_input_delay  {*}$core -min 0   $control_inputs
set_output_delay {*}$core -max $half_cycle $control_outputs
set_output_delay {*}$core -min 0   $control_outputs
