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
# Hold repair after route
# ----------------------------------------------------------------------------

# Setup that one hold delay cell costs at SS (a BUFx2 gives about 24 ps
# there, with the late derate and its load), and the setup slack that an
# end must keep once its cells are in
set hold_setup_cost_ps   30.0
set hold_setup_floor_ps  10.0
