# ============================================================================
# eco.tcl    Hold ECO on the routed slice
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1

set reports $level_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Routed database and parasitics
# ----------------------------------------------------------------------------

read_db $level_dir/12_route.odb
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
    }
}
apply_routing_layers
set_dont_use $::dont_use_cells

proc read_corner_parasitics {spef} {
    foreach corner $::timing_corners {
        read_spef -corner $corner $spef
    }
}

# The constraints are read once the extracted parasitics are in, because the
# port delays take the registers' mean clock arrival as the SDC is read. Read
# before them, it came 5 ps late at FF and hid the input ports' hold misses.
# The parasitics are read again after the SDC, whose set_load is otherwise
# timed wrongly.
read_corner_parasitics $level_dir/12_route.spef
read_stage_constraints
read_corner_parasitics $level_dir/12_route.spef
report_stage_timing 12_eco_before

# ----------------------------------------------------------------------------
# Layout before the repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc supply_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} {
                    set layer [[$box getTechLayer] getName]
                } elseif {[$box getTechVia] ne "NULL"} {
                    set layer [[$box getTechVia] getName]
                } else {
                    set layer [[$box getBlockVia] getName]
                }
                lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set grid_before [supply_shapes]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin

set added {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added $inst
    } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
        lappend changed $inst
    }
}
set removed [expr {[dict size $cells_before] + [llength $added] - [llength [$block getInsts]]}]
puts "eco: [llength $added] cells added, [llength $changed] resized or moved, $removed removed"

# Cells that the repair left alone are locked while the others are
# legalized, so that only the changed cells' nets need new wires.
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added || $inst in $changed} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Route of the touched nets
# ----------------------------------------------------------------------------

set touched {}
foreach inst [concat $added $changed] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getName] ni $touched} {
            lappend touched [$net getName]
        }
    }
}
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $touched] nets routed again"

global_route -end_incremental -congestion_report_file $reports/12_eco_congestion.rpt
detailed_route -output_drc $reports/12_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

check_antennas -report_file $reports/12_eco_antennas.rpt
global_connect
check_supplies
check_placement -verbose

# The grid and the straps of the IR repair are special wires, which neither
# the repair nor the router may change.
if {[supply_shapes] ne $grid_before} {
    error "eco: the supply wiring changed"
}

set dbu [$block getDefUnits]
set summary [open $reports/12_eco_changes.txt w]
puts $summary "[llength $added] cells added, [llength $changed] resized or moved, $removed removed"
puts $summary "[llength $touched] nets routed again"
foreach inst [concat $added $changed] {
    set box [$inst getBBox]
    puts $summary [format "%-40s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $summary

# Saved under the route stage's name, which fill reads
save_stage 12_route

# ----------------------------------------------------------------------------
# Timing after the repair
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/12_route.spef
read_corner_parasitics $level_dir/12_route.spef
report_stage_timing 12_eco
report_clock_tree 12_eco
check_clock_slew 12_eco

foreach corner $timing_corners {
    foreach side {max min} {
        lassign [corner_slack $corner $side] worst
        if {$worst < 0} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            error "eco: $check slack at $corner is $worst ps after the repair"
        }
    }
}
