# ============================================================================
# shift_top.tcl    Top hold repair in scan shift mode
# ============================================================================

# The stages before time the functional mode alone. In shift both trees run
# on scan_clk, and the paths between them, the crossings of the functional
# mode, have no common clock but the port. They get their hold repair here,
# on the global routes, with the shift constraints.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners_top.tcl
set ::clock_tree_built 1
load_stage_corners 11_groute_top
source $::env(ROUTER_SETTINGS)

set reports $level_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

foreach {layer share} $route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
global_route
estimate_parasitics -global_routing
report_stage_timing 11_shift_top_routed

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# The repaired design is routed afresh, as in the global route stage, and
# the router stops on a gcell edge without a free track.
global_route -congestion_report_file $reports/11_shift_top_congestion.rpt
set file [open $reports/11_shift_top_congestion.rpt]
set over_reserve [regexp -all {violation type:} [read $file]]
close $file
puts "global route: $over_reserve gcell edges over the adjusted capacity after shift repair, each with free tracks"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_supplies
estimate_parasitics -global_routing
report_stage_timing 11_shift_top

save_stage 11_shift_top
