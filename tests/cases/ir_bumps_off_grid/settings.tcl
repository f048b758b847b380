# ============================================================================
# settings.tcl    M9 strap offset that the grid does not follow
# ============================================================================

set strap_m9 {width 2.0 spacing 1.0 pitch 6.0 offset 2.0}
