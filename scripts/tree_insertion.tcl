# ============================================================================
# tree_insertion.tcl    Earliest register clock insertion on both edges
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# The tree stage's database with placement parasitics, as the stage reads it
load_stage_corners $::env(CHECK_STAGE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

lassign [clock_network] tree sinks
set registers {}
foreach pin $sinks {
    if {![[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
        lappend registers $pin
    }
}
if {![llength $registers]} {
    error "tree insertion: the clock reaches no register"
}

# The falling edge's arrival counts from the middle of the period
set clock [get_clocks $::env(CHECK_CLOCK)]
set half [expr {[get_property $clock period] / 2.0}]
set name [get_name $clock]

set table [open $::env(REPORT) w]
puts $table "corner\tedge\tinsertion_ps\tregister"
foreach corner $::env(CHECK_CORNERS) {
    foreach edge {rise fall} {
        set best ""
        foreach pin $registers {
            with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
            if {$edge eq "rise"} {
                set found [regexp "\\($name \\^\\)\\s+r\\s+(-?\[0-9.\]+):" $text -> arrival]
            } else {
                set found [regexp "\\($name v\\)\\s+r\\s+\\S+\\s+f\\s+(-?\[0-9.\]+):" $text -> arrival]
                if {$found} {
                    set arrival [expr {$arrival - $half}]
                }
            }
            if {!$found} {
                error "tree insertion: no $edge arrival of $name at [get_full_name $pin] at $corner"
            }
            if {$best eq "" || $arrival < [lindex $best 0]} {
                set best [list $arrival [get_full_name $pin]]
            }
        }
        puts $table [format "%s\t%s\t%.2f\t%s" $corner $edge {*}$best]
        puts [format "tree insertion: %s %s earliest %.2f ps at %s" $corner $edge {*}$best]
    }
}
close $table
