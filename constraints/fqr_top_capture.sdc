# ------------------------------------------------------------------------------
# fqr_top_capture.sdc : resolver top level, scan capture mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------ speed grade
# The core period in ps of the speed grade, which bounds the reset inputs here.
set period $::env(CLK_PERIOD_PS)

# ------------------------------------------------------------------ clock clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ------------------------------------------------------------------ mode
# Capture holds the scan enable low with test mode on, so every functional path is
# timed at the tester's clock. Test mode selects clk itself for the control domain,
# which then needs no clock of its own and is clocked ahead of its functional
# arrival, so the paths between the two domains get their own hold repair.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------ derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The epoch macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ------------------------------------------------------------------ port loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------ resets
# Both resets are asynchronous and enter through synchronizers, so the wire to the
# synchronizers is bounded instead of timed against a clock edge.
set resets [get_ports {rst_n ctl_rst_n}]
set_max_delay $period -ignore_clock_latency -from $resets

# An asynchronous reset has no hold requirement against clk.
set_false_path -hold -from $resets

# ------------------------------------------------------------------ port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set inputs  [delete_from_list [all_inputs] [get_ports {clk rst_n ctl_rst_n scan_en test_mode}]]
set outputs [all_outputs]
set_input_delay  {*}$core -max 3000 $inputs
set_input_delay  {*}$core -min 0    $inputs
set_output_delay {*}$core -max 3000 $outputs
set_output_delay {*}$core -min 0    $outputs
