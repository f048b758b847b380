# ============================================================================
# mode.sdc    Functional constraints with 700 ps of setup uncertainty
# ============================================================================

# Leaves 300 ps of the core cycle, which no layout meets, so flat timing
# must fail on setup
source constraints/kiskadee_psb.func.sdc
set_clock_uncertainty -setup 700 [get_clocks clk]
