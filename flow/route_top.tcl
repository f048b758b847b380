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
# ECO on the extracted wires: clock balance and slew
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
set block [ord::get_db_block]
set corner [lindex $timing_corners 0]
set groups [clock_groups]
set extracted [group_latencies $groups $corner]

# scan_mode and scan_en are constants of both modes' case analysis, but the
# tester switches them and sign-off times their slew as switching, so they
# are freed here. Where a routed load comes within route_slew_share of its
# limit, its driver is sized up to the smallest buffer or inverter of its
# kind that keeps every load under that share. The cells are legalized in
# the ECO below. The routed scan enable tree came out up to 13% over the
# limit after repair on the global routes had kept 30% in hand (run R21).
set test_controls [get_ports {scan_mode scan_en}]
unset_case_analysis $test_controls
with_output_to_variable text {
    report_check_types -max_slew -max_count 1000 -digits 2
}
set drivers [dict create]
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> pin limit slew]} continue
    if {$slew <= $route_slew_share * $limit} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
    if {![llength $driver]} {
        puts [format "slew repair: %s at %.1f ps is driven by a port, left" $pin $slew]
        continue
    }
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [expr {$route_slew_share * $limit}]
}
set sized {}
dict for {name target} $drivers {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(BUF|INV)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size fast vt]} {
        puts "slew repair: $name ($master) is no buffer or inverter, left"
        continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"]
    set choice ""
    foreach candidate [dict get $route_slew_sizes $kind] {
        regexp {x([0-9]+)} $candidate -> candidate_size
        if {$candidate_size <= $size} continue
        replace_cell $name ${candidate}_ASAP7_75t_$vt
        set worst [tcl::mathfunc::max {*}[lmap load $loads {
            expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}}]]
        set choice ${candidate}_ASAP7_75t_$vt
        if {$worst <= $target} break
    }
    if {$choice eq ""} {
        puts "slew repair: $name ($master) is already the largest of its kind, left"
        continue
    }
    puts [format "slew repair: %s %s to %s, worst load %.1f ps" $name $master $choice $worst]
    lappend sized [$block findInst $name]
}
puts "slew repair: [llength $sized] drivers sized up"
set_case_analysis 0 $test_controls

estimate_parasitics -placement
set placed [group_latencies $groups $corner]
set offsets [dict create]
dict for {name range} $extracted {
    dict set offsets $name [expr {[lindex $range 0] - [lindex [dict get $placed $name] 0]}]
}
set latest [tcl::mathfunc::max {*}[lmap {name range} $extracted {lindex $range 2}]]
set floor [expr {$latest - ($clock_max_skew - $clock_skew_reserve)}]
puts [format "clock balance: latest register %.1f ps at %s, floor %.1f ps" $latest $corner $floor]

global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
foreach inst $sized {
    $inst setPlacementStatus PLACED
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

# Routed loads over their slew limit with the test controls switching
unset_case_analysis $test_controls
with_output_to_variable text {
    report_check_types -max_slew -violators -digits 2
}
puts "slew: [regexp -all {VIOLATED} $text] routed loads over the limit with scan_mode and scan_en switching"
set_case_analysis 0 $test_controls
