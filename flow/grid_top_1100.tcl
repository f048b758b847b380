# ============================================================================
# grid_top_1100.tcl    Top grid of the 1.1 GHz grade
# ============================================================================

source $flow_dir/grid_top.tcl

# Third M7 set over the west leg
strap core M7 $strap_m7_leg_third -number_of_straps \
    [expr {int(($west_leg_width - [dict get $strap_m7_leg_third offset]) / [dict get $strap_m7_leg_third pitch]) + 1}]
