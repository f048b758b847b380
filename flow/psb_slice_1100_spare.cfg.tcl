# ============================================================================
# psb_slice_1100_spare.cfg.tcl    Slice layout settings, release 2.1
# ============================================================================

# Release 2.1 takes the grade's settings and changes only what follows
source [file join [file dirname [info script]] psb_slice_1100.cfg.tcl]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every cluster holds the same set, by role. Logic spares are x1 cells,
# since the fractional drives are on the don't-use list for pin access.
set spare_cells {
    inv_0   INVx1_ASAP7_75t_L
    inv_1   INVx1_ASAP7_75t_L
    buf     BUFx2_ASAP7_75t_L
    nand2_0 NAND2x1_ASAP7_75t_L
    nand2_1 NAND2x1_ASAP7_75t_L
    nor2_0  NOR2x1_ASAP7_75t_L
    nor2_1  NOR2x1_ASAP7_75t_L
    aoi22   AOI22x1_ASAP7_75t_L
    oai21   OAI21x1_ASAP7_75t_L
    xor2    XOR2x1_ASAP7_75t_L
    hold    HB1xp67_ASAP7_75t_L
    flop    SDFHx1_ASAP7_75t_L
    tielo   TIELOx1_ASAP7_75t_L
}

# Every site within spare_reach um (Manhattan) of a cluster's centre. The
# clusters are placed spare_place_margin um closer than that.
set spare_reach            30.0
set spare_place_margin     0.5
set spare_slack_reach      10.0
set spare_slack_margin     3.0
set spare_slack_rounds     0
set spare_slack_groups     {}

# Clusters keep off the macros' pin rows and the port buffers' rows
set spare_macro_clearance  2.0
set spare_pin_margin       2.0

set spare_free_boxes       {}
set spare_free_above_blocks 0

set spare_clocks           {clk}
set spare_default_clock    clk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Release 1.0's slice takes the clock at its earliest register about 3 ps
# later on the falling edge than on the rising edge, at SS. The grade's LVT
# tree, balanced tighter, put its ungated lane registers first, with five
# LVT buffers that make the falling edge 10 ps later at SS (run R38). SLVT
# tree buffers keep the two edges as close as release 1.0's, and a smaller
# root brings the whole tree back near its insertion.
set clock_root_buffer    BUFx8_ASAP7_75t_L
set clock_buffers        {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# The root is then sized from clock_root_sizes for the least distance of
# the earliest register's insertion, both edges at SS and TT, from release
# 1.0's slice after its tree stage (ps, read by scripts/tree_insertion.tcl
# on release 1.0's tree stage database, run R38)
set clock_root_sizes     {BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                          BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
                          BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_insertion_reference {
    SS rise 202.38
    SS fall 205.86
    TT rise 144.75
    TT fall 147.15
}
