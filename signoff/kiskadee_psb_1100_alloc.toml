# ============================================================================
# kiskadee_psb_1100_alloc.toml    Top level sign-off configuration, release 2.0.1
# ============================================================================

include  = ["signoff/kiskadee_psb_1100.limits.toml", "signoff/kiskadee_psb.bumps.toml"]
design   = "designs/kiskadee_psb_1100_alloc.json"
patience = 4

[files]
synth = "build/grade_1100_alloc/kiskadee_psb/synth.v"
def   = "build/grade_1100_alloc/kiskadee_psb/final.def"
gds   = "build/grade_1100_alloc/kiskadee_psb/final.gds"

# ----------------------------------------------------------------------------
# Goals of the grade
# ----------------------------------------------------------------------------

# Hold at FF of the grade's plan, and the drop that leaves the top 0.2
# points under its limit, since one grid has moved by 0.2 points between
# builds in release 1.0. The bumps, and so the feed points, are release
# 1.0's, since the outline is.
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

[[goal]]
figure = "ir_drop_pct"
max    = 1.9

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kiskadee_psb_1100.func.sdc"]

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
# gates between a reset pin and an output, and 1 ns of hold at the tester
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [1.0, 4.0]
output_ns = [1.0, 4.0]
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
lef  = "build/grade_1100_alloc/psb_slice/psb_slice.lef"
gds  = "build/grade_1100_alloc/psb_slice/final.gds"
lib  = { slow = "build/grade_1100_alloc/psb_slice/psb_slice_SS.lib", typical = "build/grade_1100_alloc/psb_slice/psb_slice_TT.lib", fast = "build/grade_1100_alloc/psb_slice/psb_slice_FF.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in[14]", "scan_in[15]", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after placement, and the stitch drives every scan_out and starts the NoC chains on scan_in[14] and scan_in[15], which the RTL leaves unread"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# FIFO pointers and link release
[[crossing]]
scheme = "synchroniser"
from   = ["u_fill_fifo.u_noc_fill.write_gray", "u_fill_fifo.read_gray",
          "u_drain_fifo.write_gray", "u_drain_fifo.u_noc_drain.read_gray"]
reason = "Gray pointers of both FIFOs, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_ctrl.link_request", "u_fill_fifo.u_noc_fill.link_up",
          "u_drain_fifo.u_noc_drain.link_up"]
reason = "release handshake of the FIFOs, levels through two-stage synchronizers"

# FIFO BIST handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_top_bist.bist_active", "u_top_bist.request", "u_top_bist.u_noc_agent.acknowledge"]
reason = "BIST active level and the toggled request and acknowledge, each through a two-stage synchronizer"

# The core side loads the operation one cycle before it toggles the request
# and changes it only after the acknowledge has returned. The NoC agent
# captures it on the new request seen at its request synchronizer.
[[crossing]]
scheme = "qualified"
from   = ["u_top_bist.op_write", "u_top_bist.op_value", "u_top_bist.row"]
to     = ["u_top_bist.u_noc_agent.write_op", "u_top_bist.u_noc_agent.value",
          "u_top_bist.u_noc_agent.row"]
reason = "operation held over the request and acknowledge, qualified by the synchronized request"

# The agent's fail flag changes only at the edge that sets the acknowledge,
# and is sampled once the synchronized acknowledge equals the request.
[[crossing]]
scheme = "qualified"
from   = ["u_top_bist.u_noc_agent.fail"]
to     = ["u_top_bist.remote_fail"]
reason = "fail flag held with the acknowledge, qualified by the synchronized acknowledge"

# The scan inputs of chains 0 to 13 run straight into the slices. The
# functional constraints take them from setup (scan_en is held 0, and inside
# a slice each pin reaches only the SI pin of its chain's first scan flop),
# which makes them asynchronous to the check.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func"]
reason = "scan inputs, static in func: scan_en is held 0, so the slices' first scan flops never load them"

# Reset pins
[[crossing]]
scheme = "reset"
from   = ["rst_n", "noc_rst_n"]
modes  = ["func"]
reason = "each pin reaches only synchronizer chains: the first stage of its own domain's two-stage register synchronizer (and for noc_rst_n also of its synchronizer into the core domain), and the clear and set pins of its domain's two-flop gate chain, whose output drives only the pin gates and the core reset indication"

# The NoC side learns of a core reset from the core's gate term, ahead of
# the link request, which falls only once the core registers are in reset
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_ctrl.u_core_reset_sync.u_gate_stage2"]
reason = "core gate term, a level through a two-stage synchronizer into noc_clk"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run's sustained window: every lane updating, fill and drain
# at the full link rate. The supplies are fed at the bumps, and the feed
# points join this table from the generated signoff/kiskadee_psb.bumps.toml.
[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"
