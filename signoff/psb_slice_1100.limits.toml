# ============================================================================
# psb_slice_1100.limits.toml    Slice sign-off limits, 1.1 GHz grade
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.3

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Outline of release 1.0, fixed at RTL freeze (59.24 um by 141.75 um)
[[goal]]
figure = "die_area_um2"
max    = 8400.0
