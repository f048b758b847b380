# ============================================================================
# kiskadee_psb.toml    Top level sign-off configuration
# ============================================================================

include  = ["signoff/kiskadee_psb.limits.toml", "signoff/kiskadee_psb.bumps.toml"]
design   = "designs/kiskadee_psb.json"
patience = 4

[files]
synth = "build/kiskadee_psb/synth.v"
def   = "build/kiskadee_psb/final.def"
gds   = "build/kiskadee_psb/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kiskadee_psb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kiskadee_psb.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# BIST and scan pins come from a tester or the tile's test controller
[[timing.port]]
name      = "mbist_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Shift at the tester's 100 MHz: 4 ns on each side, 2 ns for the reset
# gates between a reset pin and an output
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Macros and the hardened slice
# ----------------------------------------------------------------------------

# Power views derived at build time: timing as the kit's, energy scaled to 2.5 and 1.2 mW
[[macro]]
name  = "fakeregfile_128x64"
lib   = "build/views/fakeregfile_128x64.lib"
model = ["tb/models/psb_sim_pkg.sv", "tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
lib   = "build/views/fakeregfile_64x64.lib"
model = ["tb/models/psb_sim_pkg.sv", "tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "psb_slice"
lef  = "build/psb_slice/psb_slice.lef"
gds  = "build/psb_slice/final.gds"
lib  = { slow = "build/psb_slice/psb_slice_SS.lib", typical = "build/psb_slice/psb_slice_TT.lib", fast = "build/psb_slice/psb_slice_FF.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run's sustained window: every lane updating, fill and drain
# at the full link rate. The supplies are fed at the bumps, and the feed
# points join this table from the generated signoff/kiskadee_psb.bumps.toml.
[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"
