# ============================================================================
# psb_slice.toml    Slice partition sign-off configuration
# ============================================================================

include  = "signoff/psb_slice.limits.toml"
design   = "designs/psb_slice.json"
patience = 2

[files]
synth = "build/psb_slice/synth.v"
def   = "build/psb_slice/final.def"
gds   = "build/psb_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/psb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psb_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Commands arrive from a spine register and drain data leaves into one, so a
# port keeps 450 ps of the cycle inside the slice (derived in the func SDC).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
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
files     = ["tb/models/psb_sim_pkg.sv", "tb/models/icg_asap7.v", "tb/models/fakeregfile_128x64.v",
             "tb/slice/psb_fp32_reference_pkg.sv", "tb/slice/psb_slice_tb.sv"]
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
