# ============================================================================
# psb_slice_1100_alloc.cfg.tcl    Slice layout settings, release 2.0.1
# ============================================================================

# Release 2.0.1 changes no slice RTL, so its slice is the grade's, built
# from the grade's settings with no change
source [file join [file dirname [info script]] psb_slice_1100.cfg.tcl]
