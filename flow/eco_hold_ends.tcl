# ============================================================================
# eco_hold_ends.tcl    Hold ends under the ECO's goal, one mode
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners_top.tcl
source $::env(FLOW_DIR)/kiskadee_psb_eco.cfg.tcl
set ::clock_tree_built 1

read_db $::env(ECO_HOLD_DB)
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
    }
}
read_stage_parasitics $::env(ECO_HOLD_SPEF)

# Slack reads in the libraries' time unit, ps
set limit [expr {$eco_hold_goal + $eco_hold_margin}]
set list [open $::env(ECO_HOLD_LIST) w]
set count 0
foreach path [find_timing_paths -path_delay min -scenes $eco_hold_corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $limit] {
    set slack [get_property $path slack]
    puts $list [format "%-60s %-60s %8.2f" [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] $slack]
    incr count
}
close $list
puts [format "hold ends: %d under %.1f ps at %s in %s" $count $limit $eco_hold_corner [file tail $::env(SDC_FILE)]]
