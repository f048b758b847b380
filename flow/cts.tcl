# ============================================================================
# cts.tcl    Clock tree, then setup and hold repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
load_stage_corners 9_dplace

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set clock_net [[$block findBTerm $clock_port] getNet]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port meets a buffer of its own before any logic. Ports whose
# nets reach only buffers (the scan enable tree, hold buffers) keep them.
set buffer_master [$db findMaster $port_buffer]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] eq $clock_port || [$net isDoNotTouch]} continue
    set others 0
    foreach iterm [$net getITerms] {
        set cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
        if {![llength $cell] || ![get_property [lindex $cell 0] is_buffer]} {
            incr others
        }
    }
    if {!$others} continue

    set base [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$base]
    set inner [odb::dbNet_create $block port_net_$base]
    # The port keeps its net, whose name a netlist reads as the port's own.
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr port_buffers
}
puts "port buffers: $port_buffers added"

# ----------------------------------------------------------------------------
# Macro clock buffers
# ----------------------------------------------------------------------------

# Left on the clock net, the macros' clock pins would get a tree of their own
# with its own latency. Each macro instead gets a buffer in the row beside its
# clock pins, which the tree builder then balances as a register.
#
# A BUFx12 at the row's end drew its 43 uA along 4 um of bare M1 and M2
# rail, which gave the worst static drop of the slice. The buffer is centred
# on the M5 strap pair nearest the clock pins instead. The unrepaired build
# puts it beside the macro's edge at the clock pins, and the legalizer moves
# it into the row's end.
proc strap_centres {net_name layer_name row_box y} {
    set centres {}
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            if {[$box yMin] > $y || [$box yMax] < $y} continue
            if {[$box xMin] < [$row_box xMin] || [$box xMax] > [$row_box xMax]} continue
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    return $centres
}

set buffer_master [$db findMaster $macro_clock_buffer]
set pair_step [expr {round(([dict get $strap_m5 width] + [dict get $strap_m5 spacing]) * $dbu)}]
set macro_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend pins $iterm
        }
    }
    if {![llength $pins]} continue

    set base [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    set buffer [odb::dbInst_create $block $buffer_master ${base}_clock_buffer]
    set net [odb::dbNet_create $block ${base}_clock]
    $net setSigType CLOCK
    set sum_y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
    }
    if {$ir_repair} {
        set y [expr {$sum_y / [llength $pins]}]

        set row_box ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] > $y || [$box yMax] <= $y} continue
            set reach [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
            if {$row_box eq "" || $reach < $row_reach} {
                set row_box $box
                set row_reach $reach
                set site [[$row getSite] getWidth]
                $buffer setOrient [$row getOrient]
            }
        }
        set centre ""
        foreach power [strap_centres VDD M5 $row_box $y] {
            foreach ground [strap_centres VSS M5 $row_box $y] {
                if {abs($power - $ground) != $pair_step} continue
                set middle [expr {($power + $ground) / 2}]
                if {$centre eq "" || abs($middle - $x) < abs($centre - $x)} {
                    set centre $middle
                }
            }
        }
        if {$centre eq ""} {
            error "clock tree: no M5 strap pair in the row of [$buffer getName]"
        }
        set left [expr {$centre - [$buffer_master getWidth] / 2}]
        set left [expr {[$row_box xMin] + round(double($left - [$row_box xMin]) / $site) * $site}]
        $buffer setLocation $left [$row_box yMin]
    } else {
        set box [$inst getBBox]
        if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
            set x [expr {[$box xMin] - [$buffer_master getWidth]}]
        } else {
            set x [expr {[$box xMax]}]
        }
        $buffer setLocation $x [expr {$sum_y / [llength $pins]}]
    }
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    lappend macro_buffers $buffer
}
puts "clock tree: [llength $macro_buffers] macro clock buffers"
global_connect
detailed_placement
foreach buffer $macro_buffers {
    set box [$buffer getBBox]
    puts "clock tree: [$buffer getName] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
file mkdir $level_dir/reports
report_cts -out_file $level_dir/reports/10_cts_tree.rpt

# ----------------------------------------------------------------------------
# Root buffers in the spine-facing rows
# ----------------------------------------------------------------------------

# The tree builder branches at the middle of the sinks. Repeaters between the
# clock port and the first branch go to the spine-facing rows, so that no
# root buffer loads the lanes. The branching buffer stays where the builder
# put it: moved south, it left 94 ps of slew at the clock gates that it drives.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_top [expr {[[$block getCoreArea] yMin] + $south_strip_rows * $row_height}]

set root_chain {}
set net $clock_net
while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] findMTerm Y] eq "NULL" || [$inst isDoNotTouch]} break
    set net [[$inst findITerm Y] getNet]
    set branches [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$branches > 1} {
        set box [$inst getBBox]
        puts "clock tree: first branch [$inst getName] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}], $branches loads"
        break
    }
    lappend root_chain $inst
}
foreach inst $root_chain {
    set box [$inst getBBox]
    if {[$box yMax] > $strip_top} {
        puts "clock tree: root buffer [$inst getName] moves from [expr {[$box yMin] / double($dbu)}] to the spine-facing rows"
        $inst setLocation [$box xMin] [expr {$strip_top - 2 * $row_height}]
    }
}
detailed_placement
foreach inst $root_chain {
    set box [$inst getBBox]
    if {[$box yMax] > $strip_top} {
        error "clock tree: root buffer [$inst getName] lies outside the spine-facing rows"
    }
    puts "clock tree: root buffer [$inst getName] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# Port delays count from the mean register latency once the tree is built.
set ::clock_tree_built 1
read_stage_constraints
estimate_parasitics -placement
report_stage_timing 10_cts_tree
report_clock_tree 10_cts_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_supplies
check_timing_setup

estimate_parasitics -placement
report_stage_timing 10_cts
report_clock_tree 10_cts
check_clock_slew 10_cts

save_stage 10_cts
