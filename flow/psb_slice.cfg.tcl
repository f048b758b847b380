# ============================================================================
# psb_slice.cfg.tcl    Slice layout settings by stage
# ============================================================================

set design_name    psb_slice
set site_name      asap7sc7p5t
set block_masters  {}
set vt_flavors     {R L SL}
set macro_masters  {fakeregfile_128x64}
# Resets that the constraints bound with set_max_delay alone
set asynchronous_ports {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASR*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization_max    0.53
set die_margin         0.54
set south_strip_rows   16
set north_strip_rows   4
set lane_min_width     30.0

# Bank and position of each macro come from its instance name.
set macro_name_pattern {bank(\d)_macro(\d)}
set macro_gap          0.192
set macro_halo         {1.08 0.54}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layers         {M3 M5}
set pin_min_tracks     2
set pin_fill_max       0.85
set clock_port         clk
set clock_keepout      1.0

# Groups along the south edge, west to east. Data groups hold one column
# (32 bits) of every bus, bit by bit.
set pin_groups {
    {columns 0 3}
    {control}
    {columns 4 7}
}
set data_buses     {upd_data fill_data drain_data}
set column_bits    32

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers  M2-M6
set clock_layers   M4-M6
set top_layer      M6

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25
set tap_row_min_width 0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width       0.018
set strap_m5         {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6         {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set macro_strap_m5   {width 0.12 spacing 0.072 pitch 2.7 offset 0.6}
set grid_pin_layer   M6
set grid_style       slice

# Kept strap positions over the lanes sit half a pitch from the M5 straps.
# Each carries a strap pair, which halves the M5 pitch over the lanes, and
# stays blocked for signal routing.
set reserve_layer    M5
set reserve_margin   0.048

# The IR repair puts a strap pair in every kept position and each macro
# clock buffer on the M5 strap pair nearest its clock pins. The slice's
# unrepaired build runs with IR_REPAIR=0, which leaves the positions empty
# and the buffers at the rows' ends, as they were before the repair.
set ir_repair        [expr {[info exists ::env(IR_REPAIR)] ? $::env(IR_REPAIR) : 1}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_plan      {{clk 4 0}}
set scan_block_domain    clk
set scan_escort_flops    0
set scan_min_flops       0
set scan_flop_pattern    {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$}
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

# A few points over the cells' share of the free rows. A higher target packs
# the lanes toward the south pins and leaves the rows beside the north macros empty.
set place_density        0.50

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

set pin_sides          {{.* south}}
set clock_ports        {clk}
set macro_front_depth  5.0

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_path_count  20

# ----------------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------------

# The kit's library releases that sign-off reads. The fast corner also ships
# a later release of the simple RVT cells, which is left out.
set timing_corners     {SS TT FF}
set liberty_releases   {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_wire_layer     M5
set clock_root_buffer    BUFx12_ASAP7_75t_L
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew       30
set clock_slew_corner    TT
set clock_slew_limit     60

# Each macro's two clock pins load 50 fF, so each macro gets a buffer of its
# own, which the tree balances as it does a register. The buffer sits on the
# M5 strap pair nearest the macro's clock pins (ir_repair, Power grid).
set macro_clock_buffer   BUFx12_ASAP7_75t_L

# Buffer between each switching port and its logic
set port_buffer          BUFx2_ASAP7_75t_L

# Hold is repaired with margin for extraction and for flat timing at the
# top, which reads up to 6 ps worse. Most hold buffers sit behind the input
# ports, whose minimum delay is 0, and on the scan chains, so each ps of
# margin costs about a hundred of them.
set setup_margin         10
set hold_margin          10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The platform's share on every signal layer. The bus columns near the east
# macros are the tightest spot, and the global router clears them.
set route_adjustment     {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# Strip along each macro's pin edge without M5, in um into the macro and out
# of it. The outer reach keeps a via's M4 landing 72 nm from the supply bars.
set pin_keepout_layer    M5
set pin_keepout_reach    {0.10 0.06}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_iterations     64

# Least setup slack on the global routes, in ps, at which routing starts
set route_setup_floor    -20

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Hold margin of the ECO on the routed slice, in ps. The ECO's own timing at
# FF reads up to 2.7 ps above sign-off's on the input ports, and flat timing
# at the top reads hold inside a block up to 6 ps worse than the block alone.
# The rest covers the new cells' own wires.
set eco_hold_margin      12

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers carry only the rails, so they can follow the routing. Decap cells
# have M1 shapes of their own and are left out. Each threshold voltage needs
# its own fillers, because a gap takes the implant of the cells beside it.
set fill_cells           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                          FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Synthesized cells and macros over the final core, as the outline was sized at RTL freeze
set own_utilization_target     0.53
# The core rounds to sites and pin tracks by under half a point, and 2 points is about 2 um of width
set own_utilization_tolerance  0.02
# SLVT share of the standard cells, the limit that synthesis also holds
set own_slvt_max               0.25
# Latency at any clock pin in ps, held near the present 234 ps at SS, to which the top is balanced
set own_clock_latency_max      250
