# ============================================================================
# views_early.tcl    Timing views of the top before routing
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# The clock tree stage's database with placement parasitics, one corner a
# session as for the final views, from constraints without driving cells
set view  $::env(VIEW)
set stage $::env(EARLY_STAGE)
read_db $level_dir/$stage.odb

set original [open $::env(SDC_FILE)]
set filtered [open $level_dir/early/views_$view.sdc w]
while {[gets $original line] >= 0} {
    if {![string match "set_driving_cell*" [string trimleft $line]]} {
        puts $filtered $line
    }
}
close $original
close $filtered
set ::env(SDC_FILE) $level_dir/early/views_$view.sdc

foreach file [corner_libraries $view] {
    read_liberty $file
}
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port delays take the registers' mean clock arrival as they are read
read_stage_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_model -library_name ${design_name}_$view $level_dir/early/${design_name}_$view.lib
