# ============================================================================
# spares.tcl    ECO spare cell clusters, fixed before placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage 5_grid

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ----------------------------------------------------------------------------
# Cluster rows
# ----------------------------------------------------------------------------

# Each cluster takes two rows. The lower row holds the flop and the wide
# gates, the upper row the rest with the tie cell among its loads. The tie
# cell's role is tielo, since its net takes the name spare_NN_tie.
set lower_roles {flop xor2 aoi22}
set upper_roles {inv_0 inv_1 buf nand2_0 nand2_1 tielo nor2_0 nor2_1 oai21 hold}

set masters {}
dict for {role name} $spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name for $role"
    }
    dict set masters $role $master
}
foreach role [dict keys $spare_cells] {
    if {$role ni [concat $lower_roles $upper_roles]} {
        error "spares: role $role has no place in a cluster"
    }
}

proc row_width {roles} {
    set width 0
    foreach role $roles {
        incr width [[dict get $::masters $role] getWidth]
    }
    return $width
}
set footprint_width [expr {max([row_width $lower_roles], [row_width $upper_roles])}]

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# A clock port's net, or the output of the root clock mux where the port
# feeds one cell alone (the scan clock mux, directly or behind a buffer).
# The spare flops hang on these ungated nets.
proc clock_root {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ni $loads} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [lindex $loads 0]
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {[[$inst getMaster] isSequential] || $output eq "" || $output eq "NULL"} {
            return $net
        }
        set net $output
    }
}

set roots {}
foreach clock $spare_clocks {
    dict set roots $clock [clock_root $clock]
    puts "spares: $clock root net [[dict get $roots $clock] getName]"
}

# ----------------------------------------------------------------------------
# Areas kept free of logic
# ----------------------------------------------------------------------------

# Rows that the level keeps free of logic take a placement blockage, so that
# no cell of a later change can be needed there and no cluster goes there.
set free_boxes [lmap box $spare_free_boxes {lmap value $box {expr {round($value * $dbu)}}}]

# The rows between the blocks' north edges and the core's, over the blocks
if {$spare_free_above_blocks} {
    set core [$block getCoreArea]
    set x0 [$core xMax]
    set x1 [$core xMin]
    set y0 [$core yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $block_masters} continue
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y0 [expr {max($y0, [$box yMax])}]
    }
    if {$x0 >= $x1} {
        error "spares: no block to keep the rows above free of logic"
    }
    # East of the last block the strip runs on to the core's edge, and it
    # ends with the last row over the blocks
    set x1 [$core xMax]
    set y1 $y0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMin] >= $y0} {
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    lappend free_boxes [list $x0 $y0 $x1 $y1]
}
# Each box is blocked row by row in strips between the fixed tap cells of
# the row, since a tap under a blockage fails the placement check. A soft
# blockage had let the repair's buffers in.
foreach box $free_boxes {
    lassign $box x0 y0 x1 y1
    set cells {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
        lappend cells [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    }
    set strips 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set bottom [$row_box yMin]
        set top [$row_box yMax]
        if {$bottom < $y0 || $top > $y1} continue
        set from [expr {max($x0, [$row_box xMin])}]
        set to [expr {min($x1, [$row_box xMax])}]
        set columns {}
        foreach cell $cells {
            lassign $cell cx0 cy0 cx1 cy1
            if {$cy1 > $bottom && $cy0 < $top} {
                lappend columns [list $cx0 $cx1]
            }
        }
        set left $from
        foreach column [lsort -integer -index 0 $columns] {
            lassign $column start end
            if {$start - $left >= $site_width} {
                odb::dbBlockage_create $block $left $bottom $start $top
                incr strips
            }
            set left [expr {max($left, $end)}]
        }
        if {$to - $left >= $site_width} {
            odb::dbBlockage_create $block $left $bottom $to $top
            incr strips
        }
    }
    puts [format "spares: rows from %.3f %.3f to %.3f %.3f kept free of logic, %d strips between tap cells" \
        {*}[lmap value $box {expr {double($value) / $dbu}}] $strips]
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# Rows, macros with their halos, blocks, placement blockages, fixed cells
# (clusters placed before included) and pins go to the site finder, which
# writes the clusters' places.
proc write_layout {path} {
    global block dbu site_width row_height footprint_width spare_clock_areas spare_domain_reach
    set layout [open $path w]
    puts $layout "units $dbu $site_width $row_height"
    puts $layout "footprint $footprint_width [expr {2 * $row_height}]"
    foreach row [$block getRows] {
        set box [$row getBBox]
        puts $layout "row [$box xMin] [$box yMin] [$box xMax] [$row getOrient]"
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$inst isFixed] && ![$master isBlock]} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            puts $layout "obstacle [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] halo"
        }
        puts $layout "obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {[$master isBlock] ? {macro} : {cell}}]"
    }
    # Clusters placed before, by the place of their flop, the lower row's first cell
    foreach inst [$block getInsts] {
        if {[regexp {^spare_\d+_flop$} [$inst getName]]} {
            puts $layout "cluster [join [$inst getLocation]]"
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        puts $layout "obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $layout "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }

    # A clock's area, where the settings give one, is the box of its macros
    # grown by spare_domain_reach um
    foreach {clock area_masters} [expr {[info exists spare_clock_areas] ? $spare_clock_areas : {}}] {
        set area {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $area_masters} continue
            set box [$inst getBBox]
            if {![llength $area]} {
                set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            lassign $area x0 y0 x1 y1
            set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        if {![llength $area]} {
            error "spares: no macro of $area_masters for the $clock area"
        }
        set grow [expr {round($spare_domain_reach * $dbu)}]
        lassign $area x0 y0 x1 y1
        puts $layout "area $clock [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]"
    }
    close $layout
}


# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
    error "spares: the scan enable port $scan_enable_port has no net"
}

proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    error "spares: no row at $y"
}

# Combinational spares have every input on the tie and their outputs open.
# The flop is an ordinary scan sink: clock on its domain's root, scan enable
# on the enable net, data on the tie. The stitch puts it on a chain.
set clusters 0
proc spare_cluster {index x y clock kind} {
    global block masters roots enable_net lower_roles upper_roles row_height
    set prefix spare_$index
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    set cells {}
    foreach roles [list $lower_roles $upper_roles] row_y [list $y [expr {$y + $row_height}]] {
        set orient [row_orient $row_y]
        set left $x
        foreach role $roles {
            set master [dict get $masters $role]
            set inst [odb::dbInst_create $block $master ${prefix}_$role]
            $inst setOrient $orient
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            incr left [$master getWidth]
            dict set cells $role $inst
        }
    }
    [[dict get $cells tielo] findITerm L] connect $tie_net
    dict for {role inst} $cells {
        if {$role eq "tielo"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$role eq "flop"} {
                switch $pin {
                    CLK { $iterm connect [dict get $roots $clock] }
                    SE  { $iterm connect $enable_net }
                    D   { $iterm connect $tie_net }
                }
            } else {
                $iterm connect $tie_net
            }
        }
        # The flop stays open to the scan stitch, which rewires its scan pins
        if {$role ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    [dict get $cells tielo] setDoNotTouch 1
    $tie_net setDoNotTouch 1
    incr ::clusters
}
# ----------------------------------------------------------------------------
# Clusters for the area rule
# ----------------------------------------------------------------------------

write_layout $level_dir/spare_layout.txt
run_python spare_sites.py --settings $flow_dir/$level.cfg.tcl --layout $level_dir/spare_layout.txt \
    --step area --out $level_dir/spares.plan.tcl
source $level_dir/spares.plan.tcl
global_connect
puts "spares: $clusters clusters for the area rule"

# ----------------------------------------------------------------------------
# Clusters for the slack rule
# ----------------------------------------------------------------------------

# The registers that the slack rule names lie where the flow's own scan
# swap and global placement put them, run on this database in a folder of
# their own. The clusters placed there are fixed in the real stages, which
# then place the registers much as the trial did.
# Each further trial, with the clusters of the trials before in place, adds
# clusters for the registers that those clusters moved out of reach.
set trial_rounds [expr {[llength $spare_slack_groups] ? $spare_slack_rounds : 0}]
for {set round 1} {$round <= $trial_rounds} {incr round} {
    save_stage 5_grid
    set trial $level_dir/trial
    file mkdir $trial
    file copy -force $level_dir/5_grid.odb $trial/5_grid.odb
    set level_folder $::env(LEVEL_DIR)
    set ::env(LEVEL_DIR) $trial
    foreach step {scan_swap gplace} {
        if {[catch {exec $::env(PLACE_COMMAND) -no_init -threads $::env(FLOW_THREADS) -exit $flow_dir/$step.tcl \
                > $trial/$step.log 2>@1} message]} {
            error "spares: the trial $step stopped, see $trial/$step.log"
        }
    }
    set ::env(LEVEL_DIR) $level_folder

    write_layout $level_dir/spare_layout_slack.txt
    run_python spare_sites.py --settings $flow_dir/$level.cfg.tcl --layout $level_dir/spare_layout_slack.txt \
        --step slack --trial-def $trial/7_gplace.def --first $clusters --out $level_dir/spares_slack_$round.plan.tcl
    set before $clusters
    source $level_dir/spares_slack_$round.plan.tcl
    global_connect
    puts "spares: trial $round, [expr {$clusters - $before}] clusters for the slack rule"
}

check_supplies
puts "spares: $clusters clusters of [dict size $spare_cells] cells placed and fixed"

save_stage 5_grid
