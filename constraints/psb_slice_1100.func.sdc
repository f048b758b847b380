# ============================================================================
# psb_slice_1100.func.sdc    Slice constraints, functional mode, 1.1 GHz grade
# ============================================================================

# Times in ps, capacitance in fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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

# Functional mode: no shift, so flops load D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Spine interface
# ----------------------------------------------------------------------------

# Budgets at the slice edge, derived from the spine (SS, LVT, 909 ps less
# 30 ps of uncertainty leaves 879 ps from register to register). The spine's
# wires and registers keep their delays from release 1.0:
#
#   inputs   spine command register clk-to-Q                         65
#            repeated M4/M6 run to the farthest slice, 4 x 80 um     280
#            late derate 5%, clock offset at the port registers      45
#            spine side                                             390
#            slice side: port buffer, fan-out, setup                 ~150
#
#   outputs  slice drain register clk-to-Q and port buffer          ~120
#            spine side: run past at most one slice to the next
#            drain register (about 150 um, 2 stages), 2:1 flit
#            mux, setup, derate and clock offset                    ~260
#
# The 339 ps left on the input side and 499 ps on the output side are
# shared so that the spine keeps 110 ps of margin and the slice 229 ps on
# its inputs: the spine gets 500 ps and the slice keeps 379 ps.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set spine_inputs [get_ports {rst_n mbist_start upd_valid upd_bank upd_row upd_data drain_read drain_bank drain_row fill_valid fill_bank fill_row fill_data}]
set_input_delay {*}$core_clock -max 500 $spine_inputs
set_input_delay {*}$core_clock -min 0   $spine_inputs

set spine_outputs [get_ports {drain_data mbist_done mbist_fail}]
set_output_delay {*}$core_clock -max 500 $spine_outputs
set_output_delay {*}$core_clock -min 0   $spine_outputs

# ----------------------------------------------------------------------------
# Scan chain pins
# ----------------------------------------------------------------------------

# Static in this mode. Once stitched they meet top registers and pins in the
# core domain, so they take the spine budget.
set_input_delay {*}$core_clock -max 500 [get_ports scan_in]
set_input_delay {*}$core_clock -min 0   [get_ports scan_in]

set_output_delay {*}$core_clock -max 500 [get_ports scan_out]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out]
