# ============================================================================
# settings.tcl    Bump pitch too coarse for any pad on the die
# ============================================================================

# The one site at (200, 200) lies over the router notch.
set bump_pitch 400.0
