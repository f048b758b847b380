# ============================================================================
# kiskadee_psb_eco.cfg.tcl    Settings of the release 1.1 ECO stages
# ============================================================================

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Registers that the patched RTL adds, taken with their fan-in cones from
# the resynthesized netlist
set eco_registers        {u_slot_manager.u_fill_parser.source_id*}

# The new registers follow the parser's state register on its chain (chain
# 0), ahead of the flop that came next in release 1.0. Seven flops make the
# chain seven longer and turn its polarity at scan_out.
set eco_chain_after      {u_slot_manager.u_fill_parser.state[0]$_DFFE_PP_}
set eco_chain_before     {u_spine.fill_near_data[186]$_DFF_P_}
set eco_chain_index      0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Fillers this far around a new cell make room for it, in um
set eco_window_um        6.0

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Every hold end under eco_hold_goal ps at FF, in either mode, gets delay on
# its data side. The flow's timing reads about 1 ps above sign-off's on the
# release layout (its one extraction against sign-off's corner parasitics),
# so the repair aims eco_hold_margin ps higher.
set eco_hold_goal        10.0
set eco_hold_margin      4.0
set eco_hold_corner      FF
set eco_hold_cell        BUFx2_ASAP7_75t_L
set eco_hold_step_ps     8.0
