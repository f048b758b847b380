# ============================================================================
# hold_filter_1100.tcl    Hold ends that setup leaves room for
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

# ----------------------------------------------------------------------------
# Ends and their setup slack
# ----------------------------------------------------------------------------

# The hold stage puts ceil((goal + margin - slack) / step) delay cells on
# each listed end. At the grade's period some of those ends are setup ends
# of the update inputs as well, where one such cell (about 24 ps at SS)
# turned +23 ps of setup into -0.2 ps. An end keeps its cells only where
# its functional setup slack at the slow corner covers them and the floor.
set target [expr {$eco_hold_goal + $eco_hold_margin}]
set kept_total 0
set dropped {}
foreach {input output} $::env(HOLD_FILTER_LISTS) {
    set handle [open $input]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set kept [open $output w]
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\S+)\s+(\S+)\s+(-?[0-9.]+)$} [string trim $line] -> end start slack]} {
            error "hold filter: unread line in $input: $line"
        }
        set pin [get_pins -quiet $end]
        if {$pin eq ""} {
            error "hold filter: no pin $end"
        }
        set count [expr {int(ceil(($target - $slack) / $eco_hold_step_ps))}]
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup]} {
            error "hold filter: no setup slack at $end"
        }
        set left [expr {$setup - $count * $hold_setup_cost_ps}]
        if {$left < $hold_setup_floor_ps} {
            lappend dropped [format "%-60s hold %6.2f ps, setup %7.2f ps, %d cells leave %7.2f ps" \
                $end $slack $setup $count $left]
            continue
        }
        puts $kept $line
        incr kept_total
    }
    close $kept
}

set report [open $::env(HOLD_FILTER_REPORT) w]
puts $report [join $dropped "\n"]
close $report
foreach line $dropped {
    puts "hold filter: left out $line"
}
puts [format "hold filter: %d ends kept, %d left out for setup" $kept_total [llength $dropped]]
