# ============================================================================
# eco_place.tcl    ECO cell placement in filler sites and rerouting
# ============================================================================

# Fillers within eco_window_um of a new cell are taken out, the new cells
# are legalized with every other cell locked, and the fillers that the new
# cells do not cover go back under their own names. Fresh fillers close the
# gaps that are left, so no cell of the release moves.
proc eco_place {cells} {
    global fill_cells eco_window_um
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set margin [expr {int($eco_window_um * $dbu)}]

    set windows {}
    foreach inst $cells {
        set box [$inst getBBox]
        lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set reach [list [tcl::mathfunc::min {*}[lmap w $windows {lindex $w 0}]] \
                    [tcl::mathfunc::min {*}[lmap w $windows {lindex $w 1}]] \
                    [tcl::mathfunc::max {*}[lmap w $windows {lindex $w 2}]] \
                    [tcl::mathfunc::max {*}[lmap w $windows {lindex $w 3}]]]

    # Fillers in the windows
    set new [dict create]
    foreach inst $cells {
        dict set new [$inst getName] 1
    }
    set removed {}
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $new [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {$master ni $fill_cells} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] <= [lindex $reach 0] || [$box xMin] >= [lindex $reach 2]
            || [$box yMax] <= [lindex $reach 1] || [$box yMin] >= [lindex $reach 3]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
            continue
        }
        set inside 0
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                set inside 1
                break
            }
        }
        if {$inside} {
            lappend removed [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
        } else {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    puts "eco place: [llength $removed] fillers taken out around [llength $cells] new cells"

    set start [dict create]
    foreach inst $cells {
        dict set start [$inst getName] [$inst getLocation]
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Displacement of the new cells from where the script put them
    set moved 0.0
    foreach inst $cells {
        lassign [dict get $start [$inst getName]] x y
        lassign [$inst getLocation] nx ny
        set moved [expr {max($moved, (abs($nx - $x) + abs($ny - $y)) / double($dbu))}]
    }
    puts [format "eco place: largest move of a new cell %.2f um" $moved]

    # Fillers that no new cell covers go back
    set boxes {}
    foreach inst $cells {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set back 0
    set db [ord::get_db]
    foreach item $removed {
        lassign $item name master x y orient
        set cell [$db findMaster $master]
        set x1 [expr {$x + [$cell getWidth]}]
        set y1 [expr {$y + [$cell getHeight]}]
        set covered 0
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x1 > $bx0 && $x < $bx1 && $y1 > $by0 && $y < $by1} {
                set covered 1
                break
            }
        }
        if {$covered} continue
        set inst [odb::dbInst_create $block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr back
    }
    filler_placement -prefix ECO_FILLER_ $fill_cells
    puts "eco place: [expr {[llength $removed] - $back}] fillers gave way, [llength $removed] taken out"
    check_placement -verbose
}

# Every net with a pin on a new cell, and the nets that were reconnected,
# are routed again. The rest keep their wires.
proc eco_route {cells nets stage} {
    global level_dir route_iterations
    set block [ord::get_db_block]
    set reports $level_dir/reports

    set touched [dict create]
    foreach net $nets {
        dict set touched [$net getName] $net
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco route: [dict size $touched] nets routed again"
    set list [open $reports/${stage}_nets.txt w]
    puts $list [join [lsort [dict keys $touched]] \n]
    close $list

    global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
    detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1

    check_antennas -report_file $reports/${stage}_antennas.rpt
    global_connect
    check_supplies
}
