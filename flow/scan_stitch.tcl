# ============================================================================
# scan_stitch.tcl    Scan chains by location and the scan enable tree
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage 7_gplace

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Flip-flops by clock and place
# ----------------------------------------------------------------------------

set domain {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict lappend domain [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
}

# Flops whose output already reaches a port, through buffers and inverters,
# are marked so that no chain ends on one. The wire to scan_out would slow
# that port's own path, and repair cannot upsize a scan flop (dont_use).
proc reaches_port {net {depth 0}} {
    if {$net eq "NULL" || $depth > 16} {
        return 0
    }
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && [reaches_port [$output getNet] [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set table [open $level_dir/flops.tsv w]
puts $table "name\tx\ty\tdomain\tfirst_stage\tdrives_port"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm SI] eq "NULL"} continue
    set name [$inst getName]
    set clocks [expr {[dict exists $domain $name] ? [lsort -unique [dict get $domain $name]] : ""}]
    if {[llength $clocks] > 1} {
        error "scan stitch: $name is clocked by $clocks"
    }
    set box [$inst getBBox]
    puts $table [format "%s\t%.3f\t%.3f\t%s\t%d\t%d" $name \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        $clocks [string match $sync_first_stage $name] [reaches_port [[$inst findITerm QN] getNet]]]
}
close $table

# Scan ports and the block chains that they feed
foreach bterm [$block getBTerms] {
    if {[regexp "^($scan_in_port|$scan_out_port)\\\[" [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        [$bterm getNet] setDoNotTouch 0
    }
}
proc centre_of {box} {
    global dbu
    format "%.3f\t%.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Block inputs on a net, directly or behind buffers that placement put on it
proc block_inputs {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[block_inputs [$output getNet]]
            }
        }
    }
    return $found
}

# One row for each block chain, in chain order, as the netlist wires the
# chains from the scan inputs. The stitch keeps these connections.
set table [open $level_dir/scan_ports.tsv w]
puts $table "index\tin_x\tin_y\tout_x\tout_y\tblock\tmaster\tpin\tblock_x\tblock_y"
set reached {}
foreach bterm [$block getBTerms] {
    if {![regexp "^$scan_in_port\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} continue
    set out_term [$block findBTerm "$scan_out_port\[$index\]"]
    set ports "$index\t[centre_of [$bterm getBBox]]\t[centre_of [$out_term getBBox]]"
    set net [$bterm getNet]
    set rows 0
    while {$net ne "NULL"} {
        set inputs [block_inputs $net]
        if {[llength $inputs] == 0} break
        if {[llength $inputs] > 1} {
            error "scan stitch: chain $index leads into [llength $inputs] block scan inputs from [$net getName]"
        }
        set iterm [lindex $inputs 0]
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {"[$inst getName]/$pin" in $reached} {
            error "scan stitch: chain $index reaches [$inst getName] $pin a second time"
        }
        lappend reached "[$inst getName]/$pin"
        puts $table "$ports\t[$inst getName]\t[[$inst getMaster] getName]\t$pin\t[centre_of [$iterm getBBox]]"
        incr rows
        set net [[$inst findITerm [string map [list $scan_in_port $scan_out_port] $pin]] getNet]
    }
    if {!$rows} {
        puts $table "$ports\t-\t-\t-\t-\t-"
    }
}
close $table

# Every block scan input must lie on a chain from a scan port
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regexp "^$scan_in_port\\\[" $pin] && "[$inst getName]/$pin" ni $reached} {
            error "scan stitch: [$inst getName] $pin is on no chain from a scan input port"
        }
    }
}

run_python scan_order.py --settings $flow_dir/$level.cfg.tcl --flops $level_dir/flops.tsv \
    --ports $level_dir/scan_ports.tsv --out $level_dir

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    return [$iterm getNet]
}

# A chain starts on the net of its scan input port and runs through its
# flops; tail holds the net that the chain has reached. A port that the
# netlist leaves unread gets a net of its own name.
proc stitch_flops {index names} {
    global block scan_in_port tail
    set bterm [$block findBTerm "$scan_in_port\[$index\]"]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block [$bterm getName]]
    }
    set tail($index) [$bterm getNet]
    extend_chain $index $names
}

proc extend_chain {index names} {
    global block tail
    set net $tail($index)
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    set tail($index) $net
}

# A block's chain stays wired as in the netlist, which must already bring
# the chain to its scan input. The chain goes on from its scan output.
proc follow_block {index name in_pin out_pin} {
    global block tail
    set wired [lmap iterm [block_inputs $tail($index)] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    if {[list $name $in_pin] ni $wired} {
        error "scan stitch: chain $index does not reach $name $in_pin as the netlist wires it"
    }
    set tail($index) [[[$block findInst $name] findITerm $out_pin] getNet]
}

# The chain ends on the scan output port of its index. The tie that drove the
# port, directly or through a buffer, goes with the nets left behind.
proc end_chain {index} {
    global block scan_out_port tail
    set out_term [$block findBTerm "$scan_out_port\[$index\]"]
    set old_net [$out_term getNet]
    if {$old_net eq $tail($index)} return
    $out_term disconnect
    $out_term connect $tail($index)
    drop_unloaded $old_net
}

# A net with no load goes with the tie cells and buffers that drive it, and a
# buffer's input net is treated alike. A buffer left driving the port's old
# net would keep the port's name on a second driver.
proc drop_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] || ![string match {TIE*} [$master getName]] && ![string match {BUF*} [$master getName]]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        drop_unloaded $input
    }
}

source $level_dir/chains.plan.tcl

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

proc centre {iterm} {
    global dbu
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Loads go in bands from south to north, so that each buffer drives a
# compact group.
proc band_order {iterms} {
    set keyed {}
    foreach iterm $iterms {
        lassign [centre $iterm] x y
        set band [expr {$y / 5400}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $iterm]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set enable_net [[$block findBTerm $scan_enable_port] getNet]
$enable_net setDoNotTouch 0
set buffer_master [$db findMaster $scan_enable_buffer]
set loads [lmap iterm [$enable_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set level_count 0
set buffers 0
set tree {}
while {[llength $loads] > $scan_enable_fanout} {
    incr level_count
    set next {}
    set ordered [band_order $loads]
    for {set start 0} {$start < [llength $ordered]} {incr start $scan_enable_fanout} {
        set group [lrange $ordered $start [expr {$start + $scan_enable_fanout - 1}]]
        set name "scan_enable_buffer_${level_count}_[llength $next]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        set sum_x 0; set sum_y 0
        foreach iterm $group {
            lassign [centre $iterm] x y
            incr sum_x $x; incr sum_y $y
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $enable_net
        lappend tree $buffer $net
        lappend next [$buffer findITerm A]
        incr buffers
    }
    set loads $next
}
foreach {buffer net} $tree {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
}
global_connect
check_supplies
puts "scan stitch: scan enable tree of $buffers buffers in $level_count levels"

# ----------------------------------------------------------------------------
# Placement with the chains
# ----------------------------------------------------------------------------

global_placement -incremental -timing_driven -routability_driven -density $place_density

check_timing_setup
save_stage 8_scan_stitch
