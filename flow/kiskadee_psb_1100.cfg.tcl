# ============================================================================
# kiskadee_psb_1100.cfg.tcl    Top layout settings, 1.1 GHz grade
# ============================================================================

# The grade takes the release settings and changes only what follows
source [file join [file dirname [info script]] kiskadee_psb.cfg.tcl]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The west leg's north row, by the FIFOs' read clock buffers, is 45 um from
# its nearest bumps and dropped 1.83% on VSS in release 1.0. The grade draws
# 10% more current there, so the leg takes a third M7 set, half way between
# the core set and the leg's own.
set grid_style       top_1100
set strap_m7_leg_third {width 0.544 spacing 0.256 pitch 10.8 offset 4.7}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The grade's slice takes the clock about 6 ps later than release 1.0's
# at its earliest register. The taps are balanced as if the slices'
# insertion were that much longer, so that their pins take the clock
# earlier and the top's views keep release 1.1's insertion.
set block_clock_lead 6.0

# The balance on the routed top adds its delay cells one a round, and takes
# the last back where it lifts a group's latest register further past the
# latest register than it leaves the group's earliest below the floor.
set clock_balance_steps 1

# Sizes that a builder's buffer driving only the next buffer, within
# clock_repeater_reach um, may take
set clock_repeater_reach 1.0
set clock_repeater_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Hold repair after route
# ----------------------------------------------------------------------------

# Setup that one hold delay cell costs at SS (a BUFx2 gives about 24 ps
# there, with the late derate and its load), and the setup slack that an
# end must keep once its cells are in
set hold_setup_cost_ps   30.0
set hold_setup_floor_ps  10.0
