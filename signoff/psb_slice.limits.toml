# ============================================================================
# psb_slice.limits.toml    Slice partition sign-off limits
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die area at 53% utilization, fixed at RTL freeze (59.24 um by 141.75 um)
[[goal]]
figure = "die_area_um2"
max    = 8400.0
