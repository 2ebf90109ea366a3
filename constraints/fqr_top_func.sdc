# ------------------------------------------------------------------------------
# fqr_top_func.sdc : resolver top level, functional mode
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

# ------------------------------------------------------------------ clock ctl_clk
# The control clock is created on the select cell after the divider register, where
# its tree starts. A generated clock on the divider's own output stops the tree builder.
create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_clock_mux.u_select/Y]
set_clock_uncertainty -setup 27 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# ------------------------------------------------------------------ mode
# Functional mode holds the scan enable low, so only capture paths are timed.
set_case_analysis 0 [get_ports scan_en]

# Functional mode selects the divided clock for the control domain.
set_case_analysis 0 [get_ports test_mode]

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
# Each share is the larger of the 1.1 GHz budget over its period and the 1.2 GHz
# grade's whole percent, rounded up, since 364 of 909 ps is just over 40%.
set ingress_budget [expr {0.40045 * $period}]
set result_budget  [expr {0.50056 * $period}]
set control_budget [expr {0.45    * 2 * $period}]
set bus_budget     [expr {0.55006 * $period}]

source /opt/signoff/sdc.tcl
set core    [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# ingress headers
set headers [get_ports hdr* -filter "direction == input"]
set_input_delay  {*}$core -max $ingress_budget $headers
set_input_delay  {*}$core -min 0   $headers
set_output_delay {*}$core -max $result_budget [get_ports hdr*_ready]
set_output_delay {*}$core -min 0   [get_ports hdr*_ready]

# results
set_output_delay {*}$core -max $result_budget [get_ports res*]
set_output_delay {*}$core -min 0   [get_ports res*]

# control port on ctl_clk
set control_inputs  [get_ports cfg* -filter "direction == input"]
set control_outputs [get_ports cfg* -filter "direction == output"]
set_input_delay  {*}$control -max $control_budget $control_inputs
set_input_delay  {*}$control -min 0   $control_inputs
set_output_delay {*}$control -max $control_budget $control_outputs
set_output_delay {*}$control -min 0   $control_outputs

# The phase output is a ctl_clk register that the chip samples with clk.
set_output_delay {*}$core -max $result_budget [get_ports ctl_phase]
set_output_delay {*}$core -min 0   [get_ports ctl_phase]

# pass-through bus
set_input_delay  {*}$core -max $bus_budget [get_ports txp_in_*]
set_input_delay  {*}$core -min 0   [get_ports txp_in_*]
set_output_delay {*}$core -max $bus_budget [get_ports txp_out_*]
set_output_delay {*}$core -min 0   [get_ports txp_out_*]

# scan and test
set test_inputs [get_ports {scan_in[*]}]
set_input_delay  {*}$core -max $ingress_budget $test_inputs
set_input_delay  {*}$core -min 0   $test_inputs
set_output_delay {*}$core -max $result_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[*]}]
