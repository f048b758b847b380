# ============================================================================
# views.tcl    Abstract and timing views of the routed slice
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

set view $::env(VIEW)
read_db $level_dir/final.odb

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/$design_name.lef

    # The writer blocks the die's bounding box on every layer. An L outline
    # leaves its notch to the neighbour, so the blockages take the outline.
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set outline [lmap point [[$block getDieAreaPolygon] getPoints] {
        format "%.3f %.3f" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
    }]
    if {[llength $outline] > 4} {
        set box [$block getDieArea]
        set full [format {RECT\s+0 0 %g %g ;} [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        set file [open $level_dir/$design_name.lef]
        set text [read $file]
        close $file
        set count [regsub -all $full $text "POLYGON [join $outline { }] ;" text]
        if {!$count} {
            error "abstract: no blockage over the whole box to replace by the outline"
        }
        set file [open $level_dir/$design_name.lef w]
        puts -nonewline $file $text
        close $file
        puts "abstract: $count blockages follow the outline of [llength $outline] corners"
    }
} else {
    # The view is written from the constraints less their driving cells, which
    # would count into every arc of the view and hide hold at the top.
    set original [open $::env(SDC_FILE)]
    set filtered [open $level_dir/views_$view.sdc w]
    while {[gets $original line] >= 0} {
        if {![string match "set_driving_cell*" [string trimleft $line]]} {
            puts $filtered $line
        }
    }
    close $original
    close $filtered
    set ::env(SDC_FILE) $level_dir/views_$view.sdc

    # One corner per session: with several loaded, every view takes the slow
    # corner's clock-to-output.
    foreach file [corner_libraries $view] {
        read_liberty $file
    }
    set ::clock_tree_built 1
    read_constraints

    # Read again once the parasitics are in, since the port delays take the
    # registers' mean clock arrival as they are read
    read_spef $level_dir/final.spef
    read_constraints
    read_spef $level_dir/final.spef
    write_timing_model -library_name ${design_name}_$view $level_dir/${design_name}_$view.lib
}
