# ============================================================================
# kiskadee_psb_1100.limits.toml    Top level sign-off limits, 1.1 GHz grade
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.1

[routing]
top_layer = "M7"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "noc_clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "upd_ready"
modes     = ["func"]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "upd_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "fill_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "drain_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# Rows per 1,000 cycles, scaled to eight lanes. At four lanes a row takes two cycles.
[[goal]]
figure = "row_rate"
value  = "bench_rows_per_kcycle * 8 / bench_lanes"
min    = 1000

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Bounding box of release 1.0's L outline (359.154 um by 324.81 um),
# with 12 um channels at most between the slices
[[goal]]
figure = "die_area_um2"
max    = 116700.0
