# ============================================================================
# route_top.tcl    Top detailed route and routed timing
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners_top.tcl
set ::clock_tree_built 1
load_stage_corners 11_groute_top

set reports $level_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Entry check
# ----------------------------------------------------------------------------

# Detailed routing starts only from global routes that meet setup or miss it
# narrowly. Paths from the ports listed as known misses are printed and left
# out, with the reason given in the settings.
estimate_parasitics -global_routing
foreach corner $timing_corners {
    # Slack reads in the libraries' time unit, ps
    foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $route_setup_floor] {
        set startpoint [get_full_name [get_property $path startpoint]]
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {$startpoint in $route_known_misses} {
            puts [format "route: known miss from %s to %s, %.1f ps at %s" $startpoint $endpoint $slack $corner]
            continue
        }
        error [format "route: setup slack at %s is %.1f ps at %s on the global routes, under %s ps" \
            $corner $slack $endpoint $route_setup_floor]
    }
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/12_route_top_drc.rpt -droute_end_iter $route_iterations -verbose 1

# ----------------------------------------------------------------------------
# Core clock groups balanced on the extracted wires
# ----------------------------------------------------------------------------

# The global routes foretold the groups' latencies to within about 20 ps
# only, and the spine's groups came out early once extracted. What the
# detailed routes add to each group is measured on the extracted wires, and
# delay cells lift every group whose earliest register lies further than
# the skew goal below the latest register, but never past that register.
# The cells go in as an ECO, with every other cell held in place.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/12_route_top_balance.spef
read_spef $level_dir/12_route_top_balance.spef
set corner [lindex $timing_corners 0]
set groups [clock_groups]
set extracted [group_latencies $groups $corner]
estimate_parasitics -placement
set placed [group_latencies $groups $corner]
set offsets [dict create]
dict for {name range} $extracted {
    dict set offsets $name [expr {[lindex $range 0] - [lindex [dict get $placed $name] 0]}]
}
set latest [tcl::mathfunc::max {*}[lmap {name range} $extracted {lindex $range 2}]]
set floor [expr {$latest - ($clock_max_skew - $clock_skew_reserve)}]
puts [format "clock balance: latest register %.1f ps at %s, floor %.1f ps" $latest $corner $floor]

set block [ord::get_db_block]
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
balance_clock_groups $corner $offsets $floor $latest
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $reports/12_route_top_drc.rpt -droute_end_iter $route_iterations -verbose 1

check_antennas -report_file $reports/12_route_top_antennas.rpt
global_connect
check_supplies

# Written before extraction, which drops the router's patches.
save_stage 12_route_top

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/12_route_top.spef
read_stage_parasitics $level_dir/12_route_top.spef
report_stage_timing 12_route_top
report_clock_tree 12_route_top
report_block_clocks 12_route_top
check_clock_slew 12_route_top
