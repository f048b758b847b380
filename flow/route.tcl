# ============================================================================
# route.tcl    Detailed route and routed timing
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_stage_corners 11_groute

set reports $level_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Entry check
# ----------------------------------------------------------------------------

# Detailed routing starts only from global routes that meet setup or miss it
# narrowly, since repair after it costs another route.
estimate_parasitics -global_routing
foreach corner $timing_corners {
    lassign [corner_slack $corner max] worst
    if {$worst < $route_setup_floor} {
        error "route: setup slack at $corner is $worst ps on the global routes, under $route_setup_floor ps"
    }
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The global routes of the previous stage are kept in its database as guides.
detailed_route -output_drc $reports/12_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

check_antennas -report_file $reports/12_route_antennas.rpt
global_connect
check_supplies

# The database is written before extraction, which drops the router's
# patches from it.
save_stage 12_route

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/12_route.spef
read_stage_parasitics $level_dir/12_route.spef
report_stage_timing 12_route
report_clock_tree 12_route
check_clock_slew 12_route
