# ============================================================================
# psb_slice_1100_alloc.toml    Slice sign-off configuration, release 2.0.1
# ============================================================================

include  = "signoff/psb_slice_1100.limits.toml"
design   = "designs/psb_slice_1100_alloc.json"
patience = 2

[files]
synth = "build/grade_1100_alloc/psb_slice/synth.v"
def   = "build/grade_1100_alloc/psb_slice/final.def"
gds   = "build/grade_1100_alloc/psb_slice/final.gds"

# ----------------------------------------------------------------------------
# Goals of the grade
# ----------------------------------------------------------------------------

# Hold at FF with the release's margin, since flat timing at the top reads
# hold inside a slice up to 6 ps worse than the slice alone
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/psb_slice_1100.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psb_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Commands arrive from a spine register and drain data leaves into one, so a
# port keeps 379 ps of the cycle inside the slice (derived in the func SDC).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Power view derived at build time: timing as the kit's, energy scaled to 2.5 mW
[[macro]]
name  = "fakeregfile_128x64"
lib   = "build/views/fakeregfile_128x64.lib"
model = ["tb/models/psb_sim_pkg.sv", "tb/models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Slice testbench
# ----------------------------------------------------------------------------

# The slice alone, where its own BIST can be stopped and restarted and its
# result held through traffic, which the top never does
[[extra_bench]]
top       = "psb_slice_tb"
files     = ["build/grade_1100_alloc/src/tb/models/psb_sim_pkg.sv", "build/grade_1100_alloc/src/tb/models/icg_asap7.v",
             "build/grade_1100_alloc/src/tb/models/fakeregfile_128x64.v",
             "build/grade_1100_alloc/src/tb/slice/psb_fp32_reference_pkg.sv",
             "build/grade_1100_alloc/src/tb/slice/psb_slice_tb.sv"]
plusargs  = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run's sustained window: every lane updating, fill and drain
# at the full link rate
[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"
