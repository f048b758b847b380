# ============================================================================
# eco_hold.tcl    Hold delay on the data side of the ECO's listed ends
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners_top.tcl
source $::env(FLOW_DIR)/kiskadee_psb_eco.cfg.tcl
source $::env(FLOW_DIR)/eco_place.tcl
set ::clock_tree_built 1

set reports $level_dir/reports
file mkdir $reports

read_db $::env(ECO_HOLD_DB)
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
    }
}
read_stage_parasitics $::env(ECO_HOLD_SPEF)
apply_routing_layers

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Ends of both modes
# ----------------------------------------------------------------------------

# Each list holds end, start and slack in ps. An end in both lists takes
# the lower slack.
set ends [dict create]
foreach file [split $::env(ECO_HOLD_LISTS) " "] {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\S+)\s+(\S+)\s+(-?[0-9.]+)$} [string trim $line] -> end start slack]} {
            error "eco hold: unread line in $file: $line"
        }
        if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
            dict set ends $end $slack
        }
    }
    close $handle
}
puts "eco hold: [dict size $ends] ends from $::env(ECO_HOLD_LISTS)"

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

global_route -start_incremental

set target [expr {$eco_hold_goal + $eco_hold_margin}]
set cells {}
set nets {}
set summary [open $reports/12_eco_hold_cells.txt w]
puts $summary [format "%-60s %8s %6s" end slack_ps cells]
set index 0
dict for {end slack} $ends {
    if {![regexp {^(.+)/([A-Za-z0-9_\[\]]+)$} $end -> inst_name pin]} {
        error "eco hold: $end is no instance pin"
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        error "eco hold: no instance $inst_name"
    }
    set iterm [$inst findITerm [string map {\\ {}} $pin]]
    if {$iterm eq "NULL"} {
        error "eco hold: $inst_name has no pin $pin"
    }
    set count [expr {int(ceil(($target - $slack) / $eco_hold_step_ps))}]
    set net [$iterm getNet]
    $iterm disconnect
    set box [$inst getBBox]
    for {set step 0} {$step < $count} {incr step} {
        set name eco_hold_${index}_$step
        set cell [odb::dbInst_create $block [$db findMaster $eco_hold_cell] $name]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        lappend nets $net
        set net [odb::dbNet_create $block ${name}_net]
        [$cell findITerm Y] connect $net
        lappend cells $cell
    }
    $iterm connect $net
    lappend nets $net
    puts $summary [format "%-60s %8.2f %6d" $end $slack $count]
    incr index
}
close $summary
puts "eco hold: [llength $cells] delay cells on [dict size $ends] ends"

eco_place $cells
eco_route $cells $nets 12_eco_hold

# Saved under the fill stage's name, which the final stage reads
save_stage 13_fill_top

# ----------------------------------------------------------------------------
# Timing after the repair
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/13_fill_top.spef
read_stage_parasitics $level_dir/13_fill_top.spef
report_stage_timing 12_eco_hold
