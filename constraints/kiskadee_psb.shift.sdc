# ============================================================================
# kiskadee_psb.shift.sdc    Top constraints, scan shift mode
# ============================================================================

# Times in ps, capacitance in fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Both root muxes select this clock, so it reaches the core and NoC trees
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register-file macros have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift mode: root muxes select scan_clk
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: flops load SI and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# Shift mode: the functional clocks are held low, as the muxes deselect them anyway
set_case_analysis 0 [get_ports {clk noc_clk}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4  [all_outputs]
set_load 10 [get_ports upd_ready]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The tester drives and strobes every port on the scan clock with 4 ns on
# each side. It holds its inputs 1 ns past the edge and strobes the outputs
# 1 ns ahead of it. Resets are ordinary tester inputs in this mode, and
# their gates at upd_ready, fill_credit and drain_valid take the 2 ns left
# between.
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

set chain_inputs [get_ports scan_in]
set_input_delay {*}$scan_clock -max 4000 $chain_inputs
set_input_delay {*}$scan_clock -min 1000 $chain_inputs

set chain_outputs [get_ports scan_out]
set_output_delay {*}$scan_clock -max 4000 $chain_outputs
set_output_delay {*}$scan_clock -min 1000 $chain_outputs

set data_inputs [get_ports {rst_n noc_rst_n mbist_start upd_valid upd_op upd_offset upd_data fill_valid fill_data drain_credit}]
set_input_delay {*}$scan_clock -max 4000 $data_inputs
set_input_delay {*}$scan_clock -min 1000 $data_inputs

set data_outputs [get_ports {upd_ready fill_credit drain_valid drain_data mbist_done mbist_fail}]
set_output_delay {*}$scan_clock -max 4000 $data_outputs
set_output_delay {*}$scan_clock -min 1000 $data_outputs
