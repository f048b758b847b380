# ============================================================================
# kiskadee_psb_1100_alloc.cfg.tcl    Top layout settings, release 2.0.1
# ============================================================================

# Release 2.0.1 is the grade's top with its fill allocation mended in the
# RTL, laid out from the grade's settings and changing only what follows
source [file join [file dirname [info script]] kiskadee_psb_1100.cfg.tcl]

# ----------------------------------------------------------------------------
# NoC tree
# ----------------------------------------------------------------------------

# The builder's NoC tree for this netlist reaches the noc_clk registers
# 20 ps earlier at SS than release 2.0's (mean rising-edge arrival 226.0
# against 246.0 ps at the tree stage, with placement parasitics), and the
# views' insertion missed release 1.1's by up to 24 ps. Delay cells at the
# NoC root's functional input move every noc_clk register alike, and the
# chain kept leaves the mean nearest release 2.0's, as measured at its tree
# stage, at every corner. A chain that met release 2.0's earliest and latest
# registers instead (one BUFx3) met the views' insertion, but its routed
# top left the slices 34.5 ps before the latest register at SS, against the
# skew goal of 30 ps (run R40).
set noc_insertion_reference {SS 246.0 TT 179.5 FF 142.2}
set noc_delay_sizes         {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L}
set noc_delay_cells_max     2
