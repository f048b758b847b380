# ============================================================================
# cts_top.tcl    Top clock trees, then setup and hold repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners_top.tcl
load_stage_corners 9_dplace

set db    [ord::get_db]
set block [ord::get_db_block]
set reports $level_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Nets left by the scan stitch
# ----------------------------------------------------------------------------

# The RTL wires the slices' scan outputs to the scan_out ports. The stitch
# moves each port to its chain's end, and the net that it leaves, still
# driven by a slice, kept the port's name, so a written netlist showed two
# drivers on the port and sign-off a crossing into it. Such nets take a
# name of their own.
set renamed 0
foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
        $net rename "[regsub -all {[^A-Za-z0-9]+} [$net getName] _]unstitched"
        incr renamed
    }
}
puts "scan stitch: $renamed nets that lost their port renamed"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port meets a buffer of its own before any logic, the clock
# ports included, whose first cells are the scan clock muxes. Ports whose
# nets reach only buffers (the scan enable tree) keep them. scan_clk, which
# no tree builds, runs to both muxes from a root buffer: behind a BUFx2 its
# routed wire to the core mux took 115 ps more than to the NoC mux.
set buffer_master [$db findMaster $port_buffer]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    set others 0
    foreach iterm [$net getITerms] {
        set cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
        if {![llength $cell] || ![get_property [lindex $cell 0] is_buffer]} {
            incr others
        }
    }
    if {!$others} continue

    set base [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set master $buffer_master
    if {[$bterm getName] in $scan_clock_ports} {
        set master [$db findMaster $clock_root_buffer]
    }
    set buffer [odb::dbInst_create $block $master port_buffer_$base]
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
# Root muxes at the clock ports
# ----------------------------------------------------------------------------

# Placement pulls each scan clock mux between its two clock ports, and the
# core clock's mux ended 200 um north of its port, beside scan_clk, which
# gave the tree 220 ps before its first branch. Each mux is moved to the
# buffer of the functional clock port that it passes, because scan_clk
# switches only in shift mode.
foreach port $clock_root_ports {
    set port_net [[$block findBTerm $port] getNet]
    set buffer [[lindex [$port_net getITerms] 0] getInst]
    set location [$buffer getLocation]
    set muxes {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $muxes} {
            lappend muxes [$iterm getInst]
        }
    }
    set root_muxes($port) $muxes
    foreach mux $muxes {
        puts "clock root: [$mux getName] moves from [$mux getLocation] to the $port port at $location"
        $mux setLocation {*}$location
        $mux setPlacementStatus PLACED
    }
}

# scan_clk reaches each mux by a long wire of its own, which gave the mux's
# scan input 99 ps of slew at TT. A clock buffer beside each mux takes the
# wire's end.
set scan_net [[[[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst] findITerm Y] getNet]
set scan_master [$db findMaster [lindex $clock_buffers 0]]
foreach port $clock_root_ports {
    set mux [lindex $root_muxes($port) 0]
    set base [regsub -all {[^A-Za-z0-9]+} $port _]
    set buffer [odb::dbInst_create $block $scan_master scan_clock_buffer_$base]
    set leaf [odb::dbNet_create $block scan_clock_net_$base]
    foreach iterm [$mux getITerms] {
        if {[$iterm getNet] eq $scan_net} {
            $iterm disconnect
            $iterm connect $leaf
        }
    }
    [$buffer findITerm A] connect $scan_net
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation {*}[$mux getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $leaf setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# FIFO macro clock buffers
# ----------------------------------------------------------------------------

# Each FIFO macro has a write and a read clock pin, one in each domain. Every
# pin gets a buffer of its own just outside the macro's pin edge, which the
# tree builder balances as a register of that domain. The slices stay on
# their trees directly, as sinks with the insertion delay of their views.
set buffer_master [$db findMaster $macro_clock_buffer]
set macro_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni $macro_clock_pins} continue

        set base [regsub -all {[^A-Za-z0-9]+} [$inst getName]_[[$iterm getMTerm] getName] _]
        set buffer [odb::dbInst_create $block $buffer_master ${base}_buffer]
        set leaf [odb::dbNet_create $block $base]
        $leaf setSigType CLOCK
        $iterm disconnect
        $iterm connect $leaf
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf

        # Outside the edge nearest the pin
        lassign [$iterm getAvgXY] found x y
        set width  [$buffer_master getWidth]
        set height [$buffer_master getHeight]
        set gaps [list \
            west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        switch $edge {
            west  { set x [expr {[$box xMin] - $width}] }
            east  { set x [$box xMax] }
            south { set y [expr {[$box yMin] - $height}] }
            north { set y [$box yMax] }
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        $leaf setDoNotTouch 1
        incr macro_buffers
    }
}
puts "clock tree: $macro_buffers macro clock buffers"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Both clocks get trees behind their root muxes. The slices' clock pins are
# sinks whose insertion delay the builder reads from their views.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -distance_between_buffers $clock_buffer_distance -apply_ndr $clock_ndr
report_cts -out_file $reports/10_cts_top_tree.rpt
detailed_placement

# ----------------------------------------------------------------------------
# NoC tree delayed to the core tree
# ----------------------------------------------------------------------------

# In shift mode both root muxes pass scan_clk, and the core tree, balanced to
# the slices' insertion, reached its registers about 500 ps after the NoC
# tree: 716 hold misses on the crossings and the ports in shift. Delay cells
# after the NoC mux make both trees reach their registers together in shift.
# They are common to every NoC register, so functional timing loses nothing
# to them.
proc mean_latency {clock_name corner} {
    lassign [clock_network] tree sinks
    set arrivals {}
    foreach pin $sinks {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {![regexp "\\($clock_name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} continue
        if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} continue
        lappend arrivals [expr {($early + $late) / 2.0}]
    }
    if {![llength $arrivals]} {
        error "clock tree: no register of $clock_name"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set ::clock_tree_built 1
read_stage_constraints
estimate_parasitics -placement
set corner [lindex $timing_corners 0]
if {[llength $root_muxes(noc_clk)] != 1} {
    error "clock tree: [llength $root_muxes(noc_clk)] cells take noc_clk from its port buffer, where one mux is planned"
}
set noc_mux [lindex $root_muxes(noc_clk) 0]
set root_net ""
foreach iterm [$noc_mux getITerms] {
    if {[$iterm isOutputSignal]} {
        set root_net [$iterm getNet]
    }
}
# In shift each mux passes scan_clk, which reaches the two muxes by wires of
# its own. A clock on scan_clk, for this step alone, gives how much later
# scan_clk reaches the core mux than the NoC mux, against their functional
# clocks, and the chain makes up that difference as well.
proc mux_input_arrivals {mux corner} {
    set found {}
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [$mux getName]/[[$iterm getMTerm] getName]]
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        foreach {-> clock early late} [regexp -all -inline {\((\w+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
            dict set found $clock [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
set scan_offset 0.0
foreach {port sign} {clk 1 noc_clk -1} {
    set arrivals [mux_input_arrivals [lindex $root_muxes($port) 0] $corner]
    if {![dict exists $arrivals scan_probe] || ![dict exists $arrivals $port]} {
        error "clock tree: the $port mux takes no arrival of both scan_clk and $port"
    }
    set scan_offset [expr {$scan_offset + $sign * ([dict get $arrivals scan_probe] - [dict get $arrivals $port])}]
}
delete_clock [get_clocks scan_probe]
set_case_analysis 0 [get_ports scan_clk]
puts [format "clock tree: scan_clk reaches the core mux %.1f ps later than the NoC mux, against their own clocks" $scan_offset]

set delay_master [$db findMaster $clock_delay_cell]
set gap [expr {[mean_latency clk $corner] - [mean_latency noc_clk $corner] + $scan_offset}]
set delay_cells 0
set delay_chain {}
puts "clock tree: NoC root mux [$noc_mux getName] drives [$root_net getName]"
while {$gap > $clock_delay_step / 2.0} {
    set cell [odb::dbInst_create $block $delay_master noc_tree_delay_$delay_cells]
    set net [odb::dbNet_create $block noc_tree_delay_net_$delay_cells]
    $net setSigType CLOCK
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    [$cell findITerm A] connect $root_net
    [$cell findITerm Y] connect $net
    $cell setLocation {*}[$noc_mux getLocation]
    $cell setPlacementStatus PLACED
    lappend delay_chain $cell $net
    set root_net $net
    incr delay_cells
    estimate_parasitics -placement
    set gap [expr {[mean_latency clk $corner] - [mean_latency noc_clk $corner] + $scan_offset}]
    if {$delay_cells > $clock_delay_cells_max} {
        error "clock tree: $delay_cells delay cells leave the NoC tree [format %.1f $gap] ps short"
    }
}
foreach {cell net} $delay_chain {
    $cell setDoNotTouch 1
    $net setDoNotTouch 1
}
puts [format "clock tree: %d delay cells after the NoC mux, trees %.1f ps apart in shift at %s" $delay_cells $gap $corner]
detailed_placement

# ----------------------------------------------------------------------------
# Delay at the synchronizers
# ----------------------------------------------------------------------------

# In shift mode both trees run on scan_clk with no common clock but the
# port, so the functional crossings into each synchronizer's first stage
# become paths of one clock between two trees: 29 of them missed hold by up
# to 69 ps at FF in the first routed top. Delay cells at each first stage's
# D pin cover the trees' spread in shift, and so do they at the register
# that takes the NoC agent's result. Functionally these paths are crossings,
# bounded by a maximum delay of a whole period.
set sync_delay_master [$db findMaster $sync_delay_cell]
set sync_delays 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![llength [lmap pattern $sync_delay_patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
    set iterm [$inst findITerm D]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    set base [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    for {set k 0} {$k < $sync_delay_cells} {incr k} {
        set cell [odb::dbInst_create $block $sync_delay_master ${base}_delay_$k]
        set next [odb::dbNet_create $block ${base}_delay_net_$k]
        $iterm disconnect
        $iterm connect $next
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $next
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
        set net $next
        incr sync_delays
    }
}
puts "clock tree: $sync_delays delay cells at the synchronizers' first stages"
detailed_placement

# ----------------------------------------------------------------------------
# Constraints with the trees
# ----------------------------------------------------------------------------

# Port delays count from the mean register latency once the trees are built.
set ::clock_tree_built 1
read_stage_constraints
estimate_parasitics -placement
report_stage_timing 10_cts_top_tree
report_clock_tree 10_cts_top_tree
report_block_clocks 10_cts_top_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_supplies
check_timing_setup

estimate_parasitics -placement
report_stage_timing 10_cts_top
report_clock_tree 10_cts_top
report_block_clocks 10_cts_top
check_clock_slew 10_cts_top

save_stage 10_cts_top
