# ============================================================================
# psb_slice_1100.cfg.tcl    Slice layout settings, 1.1 GHz grade
# ============================================================================

# The grade takes the release settings and changes only what follows
source [file join [file dirname [info script]] psb_slice.cfg.tcl]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The grade keeps release 1.0's outline (core 58.158 um by 140.67 um), so
# the core width comes from the lanes, widened to that core, and the
# netlist's area only has to fit in it.
set utilization_max    0.60
set lane_min_width     39.27
