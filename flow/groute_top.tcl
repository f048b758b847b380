# ============================================================================
# groute_top.tcl    Top global route and repair on the routes
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners_top.tcl
set ::clock_tree_built 1
load_stage_corners 10_cts_top
source $::env(ROUTER_SETTINGS)

# The scan enable tree is held through placement and the clock tree, and
# released here, so that repair on the routes mends its long nets: 144 of
# its pins were over the slew limit in the first routed top.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[string match scan_enable_buffer_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[string match scan_enable_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

set reports $level_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

foreach {layer share} $route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}

# An overflow stops the stage, because global_route is not allowed to end
# with congestion.
global_route -congestion_report_file $reports/11_groute_top_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing 11_groute_top_routed
report_clock_tree 11_groute_top_routed
report_block_clocks 11_groute_top_routed

# ----------------------------------------------------------------------------
# Core clock groups balanced on the routes
# ----------------------------------------------------------------------------

# Routed, the clock wires in the spine strip came out longer than placed,
# and the spine's groups up to 58 ps later at SS, the leg's less than 20.
# What routing adds to each group is measured here, and delay cells bring
# the groups together again ahead of repair. The cells are routed with the
# rest below.
set corner [lindex $timing_corners 0]
set groups [clock_groups]
set routed [group_latencies $groups $corner]
estimate_parasitics -placement
set placed [group_latencies $groups $corner]
set offsets [dict create]
dict for {name range} $routed {
    dict set offsets $name [expr {[lindex $range 0] - [lindex [dict get $placed $name] 0]}]
}
balance_clock_groups $corner $offsets
detailed_placement
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

# scan_mode and scan_en are constants of both modes' case analysis, so repair
# leaves their nets alone, but the tester switches them: routed, 73 of their
# pins were over the slew limit. They are repaired as plain nets.
set test_controls [get_ports {scan_mode scan_en}]
unset_case_analysis $test_controls
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
set_case_analysis 0 $test_controls
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# The repaired design is routed afresh, because an incremental route after
# repair raised the overflow from 107 and 344 tracks to 37,242 and 66,652 in
# the first runs. The placement is written first, so that a congested route,
# which stops the stage, leaves its map. The router stops on any gcell edge
# without a free track. Edges over the adjusted capacity that keep free
# tracks are only listed in the report, and their count is printed.
write_def $level_dir/11_groute_top_repaired.def
global_route -congestion_report_file $reports/11_groute_top_congestion_repaired.rpt
set file [open $reports/11_groute_top_congestion_repaired.rpt]
set over_reserve [regexp -all {violation type:} [read $file]]
close $file
puts "global route: $over_reserve gcell edges over the adjusted capacity after repair, each with free tracks"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rules, so this finds nothing.
set antennas [check_antennas -report_file $reports/11_groute_top_antennas.rpt]
puts "antennas: $antennas nets break the rules"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_supplies
check_timing_setup

estimate_parasitics -global_routing
report_stage_timing 11_groute_top
report_clock_tree 11_groute_top
report_block_clocks 11_groute_top
check_clock_slew 11_groute_top

save_stage 11_groute_top
