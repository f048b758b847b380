# ============================================================================
# kiskadee_psb.cfg.tcl    Top layout settings by stage
# ============================================================================

set design_name    kiskadee_psb
set site_name      asap7sc7p5t
set block_masters  {psb_slice}
set vt_flavors     {R L SL}
set macro_masters  {fakeregfile_64x64}
# Resets that the constraints take as false paths from their pins
set asynchronous_ports {rst_n noc_rst_n}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASR*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set die_margin         0.54
set spine_height       60.0
set slice_channel      5.4
set channel_max        12.0
set leg_gap            2.16
set west_leg_width     100.0
set west_leg_height    100.0

# FIFOs along the notch edge, nearest first. Each is two upright columns
# of four macros that face its logic between them.
set fifo_order         {u_fill_fifo u_drain_fifo}
set fifo_stack_gap     1.08
set fifo_logic_width   19.44
set fifo_column_gap    4.32
set macro_halo         {1.08 1.08}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layers_horizontal  {M4 M6}
set pin_layers_vertical    {M3 M5}
set pin_min_tracks         2
set pin_fill_max           0.85
set notch_port_pattern     {^(fill_|drain_|noc_)}

# The router counts the die's notch as an obstruction, so a pin that touches
# the notch edge breaks the end-of-line rules (0.048 um keep-out and 0.025 um
# spacing on M4). Pins there keep two M4 pitches clear of the edge.
set pin_notch_inset        0.096
set slice_update_bits      256

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers  M2-M7
set clock_layers   M4-M7
set top_layer      M7

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25

# Row pieces narrower than this are dropped, which clears the rows out of
# the channels between slices (5.4 um less the halos).
set tap_row_min_width 4.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set grid_style       top
set rail_width       0.018
set strap_m5         {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6         {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M7 by region. At 10.8 um over the whole top the slices' supply points
# dropped 2.18% on VDD and 2.15% on VSS, and the FIFO columns 2.20% on VSS,
# while the spine strip stayed near 1.2% (run R13). The slices and the west
# leg take straps at 5.4 um, the leg's as a second set between those of the
# core grid. The spine strip keeps 10.8 um, where the trunk and the buses
# need the tracks.
set strap_m7         {width 0.544 spacing 0.256 pitch 10.8 offset 2.0}
set strap_m7_slices  {width 0.544 spacing 0.256 pitch 5.4 offset 2.0}
set strap_m7_leg     {width 0.544 spacing 0.256 pitch 10.8 offset 7.4}

# The grid before the repair, for its maps and listing: M7 at 10.8 um over
# the whole top, as in run R13. Only the unrepaired build sets IR_REPAIR=0.
set ir_repair        [expr {[info exists ::env(IR_REPAIR)] ? $::env(IR_REPAIR) : 1}]
set fifo_strap_m5    {width 0.12 spacing 0.072 pitch 2.7 offset 0.6}

# Bumps sit on a 50 um grid, VDD and VSS in a checkerboard. M8 and M9 carry
# interleaved VDD and VSS straps of the layers' widest width over two
# thirds of each layer, so that every pad covers straps of its own net
# wherever it lands.
set bump_pitch       50.0
set strap_m8         {width 2.0 spacing 1.0 pitch 6.0 offset 0.5}
set strap_m9         {width 2.0 spacing 1.0 pitch 6.0 offset 0.5}
set cut_pitch_m6_m7  0.078
set cut_pitch_m8_m9  0.114

# Bump pads are 20 um square and keep 30 um apart. A pad then spans the
# whole width of at least three M9 straps of its own net wherever it lands,
# because the 18 um left after one strap width holds three 6 um pitches.
set bump_pad         20.0

# The kit gives M8 and M9 no resistance; these are the extraction rules' values.
set extra_layer_rc   {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains never mix the core and NoC clock trees, so chains 14 and 15 hold
# the NoC flip-flops alone. The netlist wires chains 0 to 13 from their scan
# inputs straight into the slice chains, and chains 12 and 13 on through a
# second chain of u_slice3. The stitch keeps that wiring and puts the core
# flip-flops behind the slice chains, ahead of scan_out.
set scan_chain_plan      {{clk 14 0} {noc_clk 2 14}}
set scan_block_domain    clk

# The flops nearest the scan pins close every chain, and open the NoC
# chains as well. A chain through a slice is given room for about
# scan_min_flops top flops behind it, so that no slice's scan output
# crosses the floorplan to a port in one hop. The chains of u_slice3 need
# 64 to keep their lanes under scan_hop_max.
set scan_escort_flops    4
set scan_min_flops       64

# Behind its slice chains a chain follows a corridor from the scan pins down
# the west leg and east along the spine. It runs out to the far end and back
# to the pins in lanes of its own, and between the pins and its slice it
# takes the flops of both lanes on the way back. A stitch with a hop longer
# than scan_hop_max stops. In the first placement of this design a 505 um
# hop arrived 28 ps late, at about 1.4 ps/um of repeated wire, so 150 um
# leaves over half the cycle for the start flop's own loads.
#
# The hops from a scan input into a slice (up to about 480 um) and between
# two slice chains are the netlist's and are reported apart, outside this
# limit. The functional constraints exclude the first from setup, with the
# case analysis on scan_en as their proof, and shift times it against the
# tester's 4 ns.
set scan_corridor        {{50.0 30.0} {358.0 30.0}}
set scan_hop_max         150.0
set scan_flop_pattern    {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$}

# The reset gate chains are set and clear flops, which have no scan twin.
# They stay off the chains, and the pin gates that they drive are observed
# in capture at upd_ready, fill_credit and drain_valid.
set scan_exempt_flops    {u_reset_ctrl.*.u_gate_stage*}
set scan_flop_template   {SDF\1x\2_ASAP7_75t_\3}
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_enable_port     scan_en
set scan_enable_buffer   BUFx4_ASAP7_75t_R
set scan_enable_fanout   24
set sync_first_stage     {*sync_stage1*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density        0.40

# Bus stages fenced where they serve: name, instance pattern, and a band
# under slices (the slices, distance in um below their south edge) or in
# the west leg (height in um above the core's south edge, width in um up to
# the slices). Each half of the fill bus's far stage feeds two slices that
# lie two apart, so it sits under the slice between them. The near fill
# stage and the drain bus's corner stage sit at the inner corner, where the
# buses turn north to the FIFOs. Each slice's BIST result registers join
# the band nearest below the slice. A band of their own would be one row
# tall, and the row right under a slice has no free area (GPL-0303).
set placement_regions {
    fill_far_half0  {^(u_spine\.g_fill_far\[0\]\.|slice_result_(done|fail)\[1\])}
                                                                    {under u_slice1              0.0}
    fill_far_half1  {^(u_spine\.g_fill_far\[1\]\.|slice_result_(done|fail)\[2\])}
                                                                    {under u_slice2              0.0}
    drain_near      {^(u_spine\.g_near\[|slice_result_(done|fail)\[0\])}
                                                                    {under {u_slice0 u_slice1}   4.32}
    drain_far       {^(u_spine\.(far_data|u_drain_far_gate)|slice_result_(done|fail)\[3\])}
                                                                    {under {u_slice2 u_slice3}   4.32}
    fill_near       {^u_spine\.(fill_near_data|u_fill_near_gate)}   {west  40.0  30.0}
    drain_corner    {^(drain_push|u_drain_corner_gate)}             {west  120.0 30.0}
}

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

set pin_sides {
    {^(clk|rst_n)$ south}
    {^upd_ south}
    {^(fill_|drain_|noc_) notch}
    {^(scan_|mbist_) west}
}
set clock_ports        {clk noc_clk}
set macro_front_depth  5.0

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_path_count  20

# ----------------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------------

# The kit's library releases that sign-off reads, as for the slice
set timing_corners     {SS TT FF}
set liberty_releases   {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_wire_layer     M5
set clock_root_buffer    BUFx12_ASAP7_75t_L
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Skew goal of every clock at every corner, the slices' registers included.
# A register at a port then lies at most 30 ps from the mean, 20 ps inside
# sign-off's bar of 50 ps. Each ps that it lies after the mean adds a ps to
# its inputs' hold need, which is about 28 ps at FF at 300 ps of latency.
set clock_max_skew       30
# Part of the skew goal that the routed balance keeps for the corners
# other than SS and for the difference to sign-off's extraction
set clock_skew_reserve   8
set clock_slew_corner    TT
set clock_slew_limit     60

# The builder's longest hop was 130 um, which had 156 ps of slew (SS) once
# globally routed, so hops are held shorter.
set clock_buffer_distance 60

# With the slices over a quarter of the core the builder rules every level of
# the trees at double spacing. Those nets led the overflowed gcells under the
# slices, so only the roots keep the rule.
set clock_ndr            root_only

# Core trunk: its buffers and their longest hop (um), the tap cells that the
# builder's trees hang on, the trunk's distance below the slices' south edge
# (um), and the height of the west leg's bands that share one tap (um). The
# trunk keeps clear of the band under the slices, where the bus stages meet
# the slices' pins: at 2 um below them its routed wires came out twice as
# long as placed.
set clock_trunk_buffer   BUFx12f_ASAP7_75t_L
set clock_trunk_distance 100
set clock_tap_buffer     BUFx12_ASAP7_75t_L
set clock_trunk_inset    15.0
set clock_leg_band       70.0

# Functional clock ports, whose root muxes move to them
set clock_root_ports     {clk noc_clk}

# One buffer for each FIFO clock pin (25 fF), on the tree of that pin's domain
set macro_clock_pins     {wclk rclk}
set macro_clock_buffer   BUFx4_ASAP7_75t_L

set port_buffer          BUFx2_ASAP7_75t_L
set scan_clock_ports     {scan_clk}

# Delay cells that make the NoC tree as long as the core tree, for shift
# mode: a plain buffer keeps the edges sharp, at about 15 ps a cell at SS
set clock_delay_cell      BUFx2_ASAP7_75t_L
set clock_delay_step      15
set clock_delay_cells_max 60

# Delay ahead of each synchronizer's first stage for shift mode, and of the
# register that takes the NoC agent's result once the synchronized
# acknowledge arrives: three HB4xp67 give about 100 ps at FF and 210 ps at SS
set sync_delay_cell       HB4xp67_ASAP7_75t_R
set sync_delay_cells      3
set sync_delay_patterns   {*sync_stage1* u_top_bist.remote_fail*}

# Hold keeps the slice's margin, for extraction and flat timing
set setup_margin         10
set hold_margin          10

# Every input has a minimum delay of 0 from the mean register latency, which
# the trees' balance to the slices' insertion puts near 600 ps at SS. The 5%
# derates on that latency leave each input about 70 ps short of hold, so
# repair needs more buffers than its default share of the instances.
set hold_buffer_percent  40

# The kit's delay cells serve hold repair alone. HB4xp67 gives 34 ps at FF
# against a BUFx2's 13 ps, for 40% more area, so the spine takes fewer cells.
set hold_cells           {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
                          HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The band under the slices, where the fenced bus stages meet the slices'
# pins, overflowed a reserve of 0.25 by one or two tracks an edge while free
# tracks remained. A region reserve there cut the band's capacity instead
# (25,754 tracks over), so the reserve is lowered everywhere, which took the
# first route from 344 to 69 tracks over.
set route_adjustment     {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15}

# Percent of each slew and capacitance limit that repair on the global
# routes keeps in hand. Routed, the nets that it had just met, the scan
# enable tree and the scan mode's inverted net, came out up to 27% over.
set route_slew_margin    30

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_iterations     64

# Share of each slew limit that the routed loads keep, and the sizes that
# their drivers are taken up to
set route_slew_share     0.85
set route_slew_sizes     {BUF {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}
                          INV {INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}}

# Least setup slack on the global routes, in ps, at which routing starts
set route_setup_floor    -20

# Start points whose misses the routing entry check may pass over, each with
# its reason here; none at present
set route_known_misses   {}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set fill_cells           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                          FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# SLVT share of the standard cells, in the top and in the whole design
set own_slvt_max               0.25
# Placed instances of the whole design without fill, as planned
set own_instances_target       130000
# Hold repair after the top's tree adds 10,000 to 15,000 cells (run R07), up to 12% of the whole
set own_instances_tolerance    0.15
# Latency at any clock pin in ps. The trunk reaches the slices' pins at
# 295 to 314 ps at SS, and their views add 217 ps of mean insertion at the
# pins' slew, so their registers stand at 521 ps on average (run R23), and
# every other register lies within the skew goal of that.
set own_clock_latency_max      550
