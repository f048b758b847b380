# ============================================================================
# kiskadee_psb_1100_spare.cfg.tcl    Top layout settings, release 2.1
# ============================================================================

# Release 2.1 takes the grade's settings and changes only what follows
source [file join [file dirname [info script]] kiskadee_psb_1100.cfg.tcl]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The slice's set, with the same roles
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

set spare_reach            30.0
set spare_place_margin     0.5

# The lower west leg west of the leg's logic holds no cell in release 2.0
# (run R37), because the placer keeps the leg's logic by the FIFO columns
# and the spine, but for the clock root's port buffer and mux and a few
# repair buffers in the rows along the south edge, at the clk and rst_n
# pins. Release 2.1 keeps the part above those rows free of logic by a
# placement blockage, in um, so that no spare stands where no change can
# need one; the scan stitch had stopped on a 197 um hop to a spare flop
# there. Blocked down to the edge, it pushed the clock root away from its
# pin and made the whole clk tree 30 ps later.
set spare_free_boxes       {{0.0 10.8 60.0 120.0}}

# The 3.8 um of rows above the slices hold a few buffers in release 2.0
# (run R37) and lie 145 um from the spine's registers, so a spare flop there
# would make a scan hop longer than scan_hop_max. They are kept free of
# logic as well.
set spare_free_above_blocks 1

# The rows above the slices are 3.8 um tall, so clusters keep two rows
# from blocks and macros rather than the slice's 2 um
set spare_macro_clearance  0.54
set spare_pin_margin       2.0

# The top's worst ends lie in the spine's input and skid stages and in the
# slot manager's issue logic. A spare 30 um away adds 70 to 120 ps at SS to
# a path that it joins, so their registers keep a cluster within
# spare_slack_reach um. Their places come from a trial of the flow's scan
# swap and global placement on the database with the area clusters, and
# move by a few um in the real stages, hence the margin.
set spare_slack_reach      10.0
set spare_slack_margin     3.0
set spare_slack_rounds     2
set spare_slack_groups {
    spine_input         {^u_spine\.(main_(valid|op|offset)|upd_ready)}
    spine_skid          {^u_spine\.skid_(valid|op|offset)}
    spine_issue         {^u_spine\.issue_}
    slot_manager_issue  {^u_slot_manager\.(head|filled|tail|free|resident|space|low_mask|history_(valid|bank|offset))}
}

# A cluster in the FIFOs' area, the box of their macros grown by
# spare_domain_reach um, takes its flop on noc_clk and joins the NoC
# chains, which serve that area; any other takes clk. clk flops at the
# leg's north end, 161 and 172 um from the scan pins, had made the stitch
# stop. The area also reaches down the leg past the scan pins, so that no
# clk spare flop is among the flops nearest those pins (within 78 um in
# run R39), which open and close the clk chains: with three spares among
# them, chain 1 was left to end 174 um from its pin.
set spare_clocks           {clk noc_clk}
set spare_default_clock    clk
set spare_clock_areas      {noc_clk fakeregfile_64x64}
set spare_domain_reach     70.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The flops nearest the scan pins close the clk chains, four a chain in
# distance order, and a chain must not end on a synchronizer's first stage.
# In release 2.1's placement the drain FIFO's read synchronizers are the
# fifth to eighth nearest, so chain 1 took four first stages, ended on the
# nearest flop that could end it, 173 um from its pin, and the stitch
# stopped. With five a chain, every chain takes one that can end it.
set scan_escort_flops    5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Release 2.1's slice takes the clock at its earliest register within 3 ps
# of release 1.0's slice on both edges, so the slices are balanced at the
# insertion that their views give, as in release 1.1
set block_clock_lead 0.0
