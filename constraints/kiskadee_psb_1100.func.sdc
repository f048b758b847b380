# ============================================================================
# kiskadee_psb_1100.func.sdc    Top constraints, functional mode, 1.1 GHz grade
# ============================================================================

# Times in ps, capacitance in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

create_clock -name noc_clk -period 1250 [get_ports noc_clk]
set_clock_uncertainty -setup 25 [get_clocks noc_clk]
set_clock_uncertainty -hold  8  [get_clocks noc_clk]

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

# Functional mode: both root muxes pass clk and noc_clk
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: no shift, so flops load D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Functional mode: the scan clock is held low, as the muxes deselect it anyway
set_case_analysis 0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4  [all_outputs]
set_load 10 [get_ports upd_ready]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set noc_clock  [at_mean_arrival noc_clk]

# ----------------------------------------------------------------------------
# Update link (clk)
# ----------------------------------------------------------------------------

set update_inputs [get_ports {upd_valid upd_op upd_offset upd_data}]
set_input_delay {*}$core_clock -max 450 $update_inputs
set_input_delay {*}$core_clock -min 0   $update_inputs

set_output_delay {*}$core_clock -max 550 [get_ports upd_ready]
set_output_delay {*}$core_clock -min 0   [get_ports upd_ready]

# ----------------------------------------------------------------------------
# BIST (clk)
# ----------------------------------------------------------------------------

set_input_delay {*}$core_clock -max 500 [get_ports mbist_start]
set_input_delay {*}$core_clock -min 0   [get_ports mbist_start]

set bist_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_clock -max 500 $bist_outputs
set_output_delay {*}$core_clock -min 0   $bist_outputs

# ----------------------------------------------------------------------------
# Scan chain pins (clk and noc_clk)
# ----------------------------------------------------------------------------

# Static in this mode. Chains 0 to 13 enter the slices at scan_in and leave
# through core registers at scan_out, so their pins are timed on clk. Chains
# 14 and 15 hold the NoC registers alone, so their pins are timed on noc_clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set noc_scan_in  [get_ports {scan_in[14] scan_in[15]}]
set noc_scan_out [get_ports {scan_out[14] scan_out[15]}]

set_input_delay {*}$core_clock -max 500 $core_scan_in
set_input_delay {*}$core_clock -min 0   $core_scan_in
set_output_delay {*}$core_clock -max 500 $core_scan_out
set_output_delay {*}$core_clock -min 0   $core_scan_out

set_input_delay {*}$noc_clock -max 500 $noc_scan_in
set_input_delay {*}$noc_clock -min 0   $noc_scan_in
set_output_delay {*}$noc_clock -max 500 $noc_scan_out
set_output_delay {*}$noc_clock -min 0   $noc_scan_out

# Chains 0 to 13 run from the west edge straight into the slices' scan_in
# pins, up to 480 um away. Those paths are false for setup in this mode.
# Inside a slice each scan_in pin reaches only the SI pin of its chain's
# first scan flop, which takes SI only while scan_en is high, and scan_en is
# held 0 above. The timer keeps SI checks under that case analysis, and the
# slices' views carry them to their scan_in pins. Hold stays checked, as for
# every clocked port. In shift the same paths are timed against the tester's
# 4 ns at 100 MHz.
set_false_path -setup -from $core_scan_in

# ----------------------------------------------------------------------------
# Fill link (noc_clk)
# ----------------------------------------------------------------------------

set fill_inputs [get_ports {fill_valid fill_data}]
set_input_delay {*}$noc_clock -max 500 $fill_inputs
set_input_delay {*}$noc_clock -min 0   $fill_inputs

set_output_delay {*}$noc_clock -max 500 [get_ports fill_credit]
set_output_delay {*}$noc_clock -min 0   [get_ports fill_credit]

# ----------------------------------------------------------------------------
# Drain link (noc_clk)
# ----------------------------------------------------------------------------

set_input_delay {*}$noc_clock -max 500 [get_ports drain_credit]
set_input_delay {*}$noc_clock -min 0   [get_ports drain_credit]

set drain_outputs [get_ports {drain_valid drain_data}]
set_output_delay {*}$noc_clock -max 500 $drain_outputs
set_output_delay {*}$noc_clock -min 0   $drain_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both pins are asynchronous and reach only synchronizer chains: the D pin of
# the first stage of each register synchronizer (noc_rst_n also into the core
# domain) and the clear and set pins of each gate chain. Every first stage
# resolves the pin on its own clock, and the second stage of a gate chain is
# released with its D equal to its set value. The fall is bounded to one core
# period, so that every chain sees it within a cycle of the others.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n noc_rst_n}]

# The pins are not clocked, so there is no hold relation to check
set_false_path -hold -from [get_ports {rst_n noc_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and noc_clk
# ----------------------------------------------------------------------------

# The two clocks are asynchronous. Crossings go only through the FIFOs' Gray
# pointer synchronizers and the reset and BIST handshake synchronizers. Each
# path is bounded to one core period (the shorter period), so the bits of a
# Gray word reach the first stages within one cycle of either clock.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks noc_clk]

# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks noc_clk]

# Same bound from the NoC side into the core side
set_max_delay 909 -ignore_clock_latency -from [get_clocks noc_clk] -to [get_clocks clk]

# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks noc_clk] -to [get_clocks clk]
