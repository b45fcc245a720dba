# ----------------------------------------------------------------------------
# func_1ghz.sdc  Functional mode constraints of the 1 GHz grade, times in ps
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# 1 GHz. Every other value of this file is the 900 MHz grade's, as the
# grade's limits state: uncertainty, derates, port budgets and l2_clk.
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name l2_clk -period 2222 [get_ports l2_clk]
set_clock_uncertainty -setup 70 [get_clocks l2_clk]
set_clock_uncertainty -hold  8  [get_clocks l2_clk]

# No clock groups are declared. l2_clk clocks only the fill pass-through,
# which shares no signal with the issue logic, so no path joins the clocks
# and a group would match nothing.

# ============================================================================
# Mode
# ============================================================================

# Scan enable is low in functional mode, so scan muxes take their data inputs
# and clock gates open by their own enables only.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional mode, so resets come from the synchronizers.
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# ============================================================================
# Port electrical environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# core_clk interfaces
# ============================================================================

set core_arrival [at_mean_arrival core_clk]

# Bundle input, west
set_input_delay  {*}$core_arrival -max 450 [get_ports {bnd_valid bnd_data[*]}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {bnd_valid bnd_data[*]}]
set_output_delay {*}$core_arrival -max 450 [get_ports bnd_ready]
set_output_delay {*}$core_arrival -min 0   [get_ports bnd_ready]

# Issue output and status, east
set_output_delay {*}$core_arrival -max 400 [get_ports {iss_* sts_*}]
set_output_delay {*}$core_arrival -min 0   [get_ports {iss_* sts_*}]

# Writeback wakeups and load reports, east
set_input_delay  {*}$core_arrival -max 610 [get_ports {wb_* ld_*}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {wb_* ld_*}]

# Operand capture, east
set_input_delay  {*}$core_arrival -max 500 [get_ports {opc_data[*]}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {opc_data[*]}]

# Scan chains 0 to 6
set_input_delay  {*}$core_arrival -max 450 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_arrival -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Reset
# core_rst_n asserts asynchronously and is released through the two-flop
# synchronizer, so its pin only needs a bound on the wire to the synchronizer
# within one period, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold is left out for the same asynchronous reset input.
set_false_path -hold -from [get_ports core_rst_n]

# ============================================================================
# l2_clk interfaces
# ============================================================================

set l2_arrival [at_mean_arrival l2_clk]

# Fill bus, north in and south out
set_input_delay  {*}$l2_arrival -max 1000 [get_ports fill_in_*]
set_input_delay  {*}$l2_arrival -min 0    [get_ports fill_in_*]
set_output_delay {*}$l2_arrival -max 900  [get_ports fill_out_*]
set_output_delay {*}$l2_arrival -min 0    [get_ports fill_out_*]

# Scan chain 7
set_input_delay  {*}$l2_arrival -max 1000 [get_ports {scan_in[7]}]
set_input_delay  {*}$l2_arrival -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$l2_arrival -max 900  [get_ports {scan_out[7]}]
set_output_delay {*}$l2_arrival -min 0    [get_ports {scan_out[7]}]

# Reset
# l2_rst_n asserts asynchronously and is released through the two-flop
# synchronizer, so its pin only needs a bound on the wire to the synchronizer
# within one period, and no hold check.
set_max_delay 2222 -ignore_clock_latency -from [get_ports l2_rst_n]
# Hold is left out for the same asynchronous reset input.
set_false_path -hold -from [get_ports l2_rst_n]
