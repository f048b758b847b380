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
# Clock gates at their registers
# ----------------------------------------------------------------------------

# Placement puts each clock gate by its enable logic, up to 130 um from the
# registers that it clocks, and the gated tree then spans that distance. Each
# gate moves to the centroid of its registers' clock pins. The enable has
# the whole cycle less the gate's latency, which the move only raises.
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved_gates
}
puts "clock gates: $moved_gates moved to their registers"
detailed_placement

# ----------------------------------------------------------------------------
# Core trunk
# ----------------------------------------------------------------------------

# The core clock reaches its sinks by a trunk of placed buffers. A root
# buffer at the clk port's mux drives two branches: one east through the
# spine strip to an H over the slices' clock pins, one north up the west
# leg. The sinks are cut into regions, the spine below each slice and bands
# of the leg, which hang on the H root and on the leg's stations. The
# builder makes the trees below the regions' taps.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc clock_cell {name master x y} {
    set cell [odb::dbInst_create [ord::get_db_block] $master $name]
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    return $cell
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Repeaters along an L from one point to another, horizontal leg first.
# Returns the net at the far end.
proc repeat_wire {net from to name} {
    global trunk_master clock_trunk_distance dbu
    lassign $from x0 y0
    lassign $to x1 y1
    set dx [expr {abs($x1 - $x0)}]
    set dy [expr {abs($y1 - $y0)}]
    set count [expr {int(ceil(($dx + $dy) / ($clock_trunk_distance * $dbu))) - 1}]
    for {set k 1} {$k <= $count} {incr k} {
        set along [expr {($dx + $dy) * $k / ($count + 1.0)}]
        if {$along <= $dx} {
            set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 >= $y0 ? $along - $dx : $dx - $along)}]
        }
        set cell [clock_cell ${name}_$k $trunk_master $x $y]
        [$cell findITerm A] connect $net
        set net [clock_net ${name}_net_$k]
        [$cell findITerm Y] connect $net
        lappend ::trunk_cells $cell
    }
    return $net
}

proc trunk_buffer {name net x y} {
    global trunk_master
    set cell [clock_cell $name $trunk_master $x $y]
    [$cell findITerm A] connect $net
    set out [clock_net ${name}_net]
    [$cell findITerm Y] connect $out
    lappend ::trunk_cells $cell
    return $out
}

set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $clock_trunk_buffer]
set trunk_cells {}
set core_mux [lindex $root_muxes(clk) 0]
set core_root [output_net $core_mux]

# Sinks by region
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $core_root} {
                lassign [$iterm getAvgXY] found x y
                lappend slice_pins [list $x $y $iterm [$inst getBBox]]
            }
        }
    }
}
set slice_pins [lsort -integer -index 0 $slice_pins]
if {![llength $slice_pins]} {
    error "clock trunk: no slice clock pin on [$core_root getName]"
}
set spine_west [tcl::mathfunc::min {*}[lmap pin $slice_pins {[lindex $pin 3] xMin}]]
set trunk_y [expr {[tcl::mathfunc::min {*}[lmap pin $slice_pins {[lindex $pin 3] yMin}]] - $clock_trunk_inset * $dbu}]
set core_y [[$block getCoreArea] yMin]

set groups [dict create]
foreach iterm [$core_root getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] in $block_masters} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    if {$x >= $spine_west} {
        set nearest 0
        for {set k 1} {$k < [llength $slice_pins]} {incr k} {
            if {abs($x - [lindex $slice_pins $k 0]) < abs($x - [lindex $slice_pins $nearest 0])} {
                set nearest $k
            }
        }
        dict lappend groups spine_$nearest [list $x $y $iterm]
    } else {
        dict lappend groups leg_[expr {int(($y - $core_y) / ($clock_leg_band * $dbu))}] [list $x $y $iterm]
    }
}

proc centroid {members} {
    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double($count)}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double($count)}]
    return [list $x $y]
}

# Regions: a feeder beside the trunk buffer drives the wire to a buffer at
# the centroid of the region's sinks, so that no trunk net carries the
# regions' wires. That buffer drives a tap for each clock gate of the region,
# beside the gate, and one for the other registers, whose tree the builder
# makes. Each gate is balanced on its own, because the builder's trees above
# the gates came out 30 ps apart at their registers once routed. Delay cells
# for balance go in front of the taps later.
proc make_tap {name net members} {
    global tap_master taps
    lassign [centroid $members] x y
    set cell [clock_cell clock_tap_$name $tap_master $x $y]
    [$cell findITerm A] connect $net
    set leaf [clock_net clock_tap_${name}_net]
    foreach member $members {
        set iterm [lindex $member 2]
        set held [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $leaf
        [$iterm getInst] setDoNotTouch $held
    }
    [$cell findITerm Y] connect $leaf
    dict set taps $name $cell
}

proc make_region {name net from members} {
    global gate_taps
    lassign [centroid $members] x y
    set feed [trunk_buffer clock_feed_$name $net {*}$from]
    set feed [repeat_wire $feed $from [list $x $y] clock_feed_$name]
    set region [trunk_buffer clock_region_$name $feed $x $y]
    set others {}
    set gates 0
    foreach member $members {
        set inst [[lindex $member 2] getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set tap [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
            make_tap $tap $region [list $member]
            lappend gate_taps $tap
            incr gates
        } else {
            lappend others $member
        }
    }
    if {[llength $others]} {
        make_tap $name $region $others
    }
    puts [format "clock trunk: region %s at (%.1f, %.1f) um, %d gates and %d other sinks" $name \
        [expr {$x / $::dbu}] [expr {$y / $::dbu}] $gates [llength $others]]
}
set gate_taps {}
set tap_master [$db findMaster $clock_tap_buffer]
set taps [dict create]

set leg_members {}
dict for {name members} $groups {
    if {[string match leg_* $name]} {
        lappend leg_members {*}$members
    }
}
set leg_x [lindex [centroid $leg_members] 0]

# Root buffer at the mux, which drives the spine and the leg apart
set mux_x [lindex [$core_mux getLocation] 0]
set mux_y [lindex [$core_mux getLocation] 1]
set root_net [trunk_buffer clock_trunk_root $core_root $mux_x $mux_y]

# H over the slices' pins. Each pair of pins hangs on one buffer, and the
# spine regions hang on the H root, because the registers' trees below a tap
# take longer than the slices' own insertion.
proc h_tree {net from pins} {
    global trunk_y
    set xs [lmap pin $pins {lindex $::slice_pins $pin 0}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set name clock_trunk_h[llength $pins]_[lindex $pins 0]
    set net [repeat_wire $net $from [list $x $trunk_y] $name]
    set out [trunk_buffer $name $net $x $trunk_y]
    if {[llength $pins] <= 2} {
        foreach pin $pins {
            set iterm [lindex $::slice_pins $pin 2]
            $iterm disconnect
            $iterm connect $out
        }
        return $out
    }
    set half [expr {[llength $pins] / 2}]
    h_tree $out [list $x $trunk_y] [lrange $pins 0 [expr {$half - 1}]]
    h_tree $out [list $x $trunk_y] [lrange $pins $half end]
    return $out
}
set pin_indices {}
for {set k 0} {$k < [llength $slice_pins]} {incr k} {
    lappend pin_indices $k
}
set spine_net [h_tree $root_net [list $mux_x $mux_y] $pin_indices]
set spine_root [[$spine_net getFirstOutput] getInst]
for {set k 0} {$k < [llength $slice_pins]} {incr k} {
    if {[dict exists $groups spine_$k]} {
        make_region spine_$k $spine_net [$spine_root getLocation] [dict get $groups spine_$k]
    }
}

# Leg: a station for each band, going north from the root
set bands [lsort -dictionary [lmap name [dict keys $groups] {expr {[string match leg_* $name] ? $name : [continue]}}]]
set previous_net $root_net
set previous [list $mux_x $mux_y]
foreach name $bands {
    set members [dict get $groups $name]
    set y [lindex [centroid $members] 1]
    set net [repeat_wire $previous_net $previous [list $leg_x $y] clock_trunk_$name]
    set previous_net [trunk_buffer clock_trunk_$name $net $leg_x $y]
    set previous [list $leg_x $y]
    make_region $name $previous_net $previous $members
}
foreach iterm [$core_root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne [$block findInst clock_trunk_root]} {
        error "clock trunk: [[$iterm getInst] getName] is left on the core root net"
    }
}
puts "clock trunk: [llength $trunk_cells] trunk buffers, [dict size $taps] taps, [llength $slice_pins] slice pins"
foreach cell $trunk_cells {
    $cell setDoNotTouch 1
    [output_net $cell] setDoNotTouch 1
}
detailed_placement

# ----------------------------------------------------------------------------
# Trees below the taps
# ----------------------------------------------------------------------------

# The builder makes the trees behind the clock gates first, and then those
# of the register taps and of the NoC root, which it balances against the
# time behind each gate.
set gate_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_nets [[output_net $inst] getName]
    }
}
clock_tree_synthesis -clk_nets $gate_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -distance_between_buffers $clock_buffer_distance -apply_ndr $clock_ndr

set noc_mux [lindex $root_muxes(noc_clk) 0]
set tree_nets [list [[output_net $noc_mux] getName]]
dict for {name cell} $taps {
    if {$name ni $gate_taps} {
        lappend tree_nets [[output_net $cell] getName]
    }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -distance_between_buffers $clock_buffer_distance -apply_ndr $clock_ndr
report_cts -out_file $reports/10_cts_top_tree.rpt
detailed_placement

# ----------------------------------------------------------------------------
# Repeaters beside their loads
# ----------------------------------------------------------------------------

# The builder pads a sparse branch with levels to match the depth of its
# siblings, and balances registers against the time behind the macros'
# clock buffers. In the grade's first top, seven registers of the west leg
# came out 13 ps after the FIFO macros' clock pins of their tap, behind a
# buffer that drives nothing but the next buffer beside it, and set the
# latest register. Each such repeater takes the size that gives the least
# spread between its branch and the other sinks of its tap.
proc branch_spread {branch others clock corner} {
    lassign [arrival_range $branch $clock $corner] mean low high
    lassign [arrival_range $others $clock $corner] other_mean other_low other_high
    return [expr {max($high, $other_high) - min($low, $other_low)}]
}

if {[info exists clock_repeater_sizes]} {
    set ::clock_tree_built 1
    read_stage_constraints
    estimate_parasitics -placement
    set corner [lindex $timing_corners 0]
    set reach [expr {round($clock_repeater_reach * $dbu)}]
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [output_net $inst]
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} continue
        set load [[lindex $loads 0] getInst]
        if {![string match clkbuf_* [$load getName]]} continue
        lassign [$inst getLocation] x y
        lassign [$load getLocation] load_x load_y
        if {abs($x - $load_x) + abs($y - $load_y) > $reach} continue

        # The tap's other sinks hang on the first net above that branches
        set branch [sinks_behind [$output getName]]
        set above [[$inst findITerm A] getNet]
        while {[llength [lmap iterm [$above getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 1} {
            set driver [$above getFirstOutput]
            if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} break
            set above [[[$driver getInst] findITerm A] getNet]
        }
        set names [lmap pin $branch {get_full_name $pin}]
        set others [lmap pin [sinks_behind [$above getName]] {expr {[get_full_name $pin] in $names ? [continue] : $pin}}]
        if {![llength $others]} continue
        set clock [get_name [lindex [get_property [lindex $branch 0] clocks] 0]]

        set name [$inst getName]
        set original [[$inst getMaster] getName]
        set best $original
        set best_spread [branch_spread $branch $others $clock $corner]
        set first_spread $best_spread
        foreach master $clock_repeater_sizes {
            if {$master eq $original} continue
            replace_cell $name $master
            set spread [branch_spread $branch $others $clock $corner]
            if {$spread < $best_spread - 0.5} {
                set best $master
                set best_spread $spread
            }
        }
        replace_cell $name $best
        puts [format "clock tree: repeater %s %s to %s, spread of its tap %.1f to %.1f ps at %s" \
            $name $original $best $first_spread $best_spread $corner]
    }
    detailed_placement
}

# ----------------------------------------------------------------------------
# Taps balanced to the slices
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_stage_constraints
set corner [lindex $timing_corners 0]
balance_clock_groups $corner
foreach cell [dict values $taps] {
    $cell setDoNotTouch 1
}
detailed_placement

# ----------------------------------------------------------------------------
# NoC tree delayed to the core tree in shift
# ----------------------------------------------------------------------------

# In shift mode both root muxes pass scan_clk, and the core tree, balanced to
# the slices' insertion, reaches its registers later than the NoC tree: 716
# hold misses on the crossings and the ports in shift in the first routed
# top. Delay cells on the scan clock's way into the NoC mux make both trees
# reach their registers together in shift. Functionally noc_clk passes none
# of them, because each cell on the functional path would cost every NoC
# port its derate share of the cell's delay, which no common path credits.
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

# Arrival of each clock at a mux's inputs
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

# How much later the core registers see scan_clk than the NoC registers. A
# clock on scan_clk, for this step alone, gives how much later scan_clk
# reaches the core mux than the NoC mux, against their functional clocks.
proc shift_gap {corner} {
    global root_muxes
    estimate_parasitics -placement
    unset_case_analysis [get_ports scan_clk]
    create_clock -name scan_probe -period 10000 [get_ports scan_clk]
    set_propagated_clock [get_clocks scan_probe]
    set offset 0.0
    foreach {port sign} {clk 1 noc_clk -1} {
        set arrivals [mux_input_arrivals [lindex $root_muxes($port) 0] $corner]
        if {![dict exists $arrivals scan_probe] || ![dict exists $arrivals $port]} {
            error "clock tree: the $port mux takes no arrival of both scan_clk and $port"
        }
        set offset [expr {$offset + $sign * ([dict get $arrivals scan_probe] - [dict get $arrivals $port])}]
    }
    delete_clock [get_clocks scan_probe]
    set_case_analysis 0 [get_ports scan_clk]
    return [expr {[mean_latency clk $corner] - [mean_latency noc_clk $corner] + $offset}]
}

if {[llength $root_muxes(noc_clk)] != 1} {
    error "clock tree: [llength $root_muxes(noc_clk)] cells take noc_clk from its port buffer, where one mux is planned"
}
# The mux takes scan_clk on more than one pin, and every one of them gets
# the delay.
set noc_scan_pins {}
foreach iterm [$noc_mux getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "scan_clock_net_noc_clk"} {
        lappend noc_scan_pins $iterm
    }
}
if {![llength $noc_scan_pins]} {
    error "clock tree: the NoC mux takes no scan clock from its scan clock buffer"
}

set delay_master [$db findMaster $clock_delay_cell]
set gap [shift_gap $corner]
set delay_cells 0
set delay_chain {}
while {$gap > $clock_delay_step / 2.0} {
    set cell [odb::dbInst_create $block $delay_master noc_tree_delay_$delay_cells]
    set net [odb::dbNet_create $block noc_tree_delay_net_$delay_cells]
    $net setSigType CLOCK
    set feed [[lindex $noc_scan_pins 0] getNet]
    $feed setDoNotTouch 0
    foreach iterm $noc_scan_pins {
        $iterm disconnect
        $iterm connect $net
    }
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $net
    $cell setLocation {*}[$noc_mux getLocation]
    $cell setPlacementStatus PLACED
    lappend delay_chain $cell $net $feed
    incr delay_cells
    set gap [shift_gap $corner]
    if {$delay_cells > $clock_delay_cells_max} {
        error "clock tree: $delay_cells delay cells leave the NoC tree [format %.1f $gap] ps short"
    }
}
foreach {cell net feed} $delay_chain {
    $cell setDoNotTouch 1
    $net setDoNotTouch 1
    $feed setDoNotTouch 1
}
puts [format "clock tree: %d delay cells before the NoC mux's scan input, trees %.1f ps apart in shift at %s" \
    $delay_cells $gap $corner]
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

source $::env(REPAIR_SETTINGS)
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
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
