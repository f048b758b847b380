# ============================================================================
# corners_top.tcl    Top timing corners and clock reports
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl

# ----------------------------------------------------------------------------
# Clock network through the root muxes
# ----------------------------------------------------------------------------

# The top's clocks reach their trees through the scan clock muxes, which
# synthesis built from plain logic cells. Any combinational cell on the clock
# network is taken as part of the tree here, so that the reports reach the
# registers behind the muxes.
proc clock_network {} {
    set tree {}
    set sinks {}
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend nets {*}[get_nets -quiet -of_objects $source]
        }
    }
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_property $pin instance]
            set block [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
            if {!$block && ([get_property $inst is_buffer] || [get_property $inst is_inverter]
                    || [get_property $inst is_clock_gate] || ![get_property $inst is_sequential])} {
                lappend tree $pin
                foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                    lappend tree $output
                    lappend nets {*}[get_nets -quiet -of_objects $output]
                }
            } else {
                lappend sinks $pin
            }
        }
    }
    return [list $tree $sinks]
}

# ----------------------------------------------------------------------------
# Slice clock pins against the top's registers
# ----------------------------------------------------------------------------

# A slice's registers see its clock pin's arrival plus the insertion delay of
# its timing view. This lists, for each clock and corner, the top's register
# latency beside the latency that the slices' registers get that way.
proc report_block_clocks {stage} {
    global level_dir timing_corners block_masters
    lassign [clock_network] tree sinks
    set table [open $level_dir/reports/${stage}_block_clocks.txt w]
    puts $table [format "%-8s %-8s %8s %8s %8s   %8s %8s" \
        corner clock top_min top_mean top_max slice_min slice_max]
    foreach corner $timing_corners {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set top {}
            set slices {}
            foreach pin $sinks {
                with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
                if {![regexp "\\($name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} continue
                set inst [sta::sta_to_db_inst [get_property $pin instance]]
                set master [[$inst getMaster] getName]
                if {$master in $block_masters} {
                    lassign [block_insertion $master $corner [worst_slew $pin $corner]] least most
                    lappend slices [expr {$early + $least}] [expr {$late + $most}]
                } elseif {![[$inst getMaster] isBlock]} {
                    lappend top [expr {($early + $late) / 2.0}]
                }
            }
            if {![llength $top]} continue
            set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
            set slice_range [format "%8s %8s" - -]
            if {[llength $slices]} {
                set slice_range [format "%8.1f %8.1f" [tcl::mathfunc::min {*}$slices] [tcl::mathfunc::max {*}$slices]]
            }
            set line [format "%-8s %-8s %8.1f %8.1f %8.1f   %s" $corner $name [tcl::mathfunc::min {*}$top] $mean \
                [tcl::mathfunc::max {*}$top] $slice_range]
            puts $table $line
            puts "block clocks: $stage $line"
        }
    }
    close $table
}

# Least and most insertion delay of a block's view at one corner, read from
# its clock tree path tables at the slew of its clock pin, as the clock check
# reads them. The slice's tables rise by about 20 ps from 0 to 80 ps of slew,
# and a delay cell in front of its pin slows that slew.
proc block_insertion {master corner slew} {
    global block_view_text
    if {![info exists block_view_text($master,$corner)]} {
        set file [open $::env(BUILD_ROOT)/$master/${master}_$corner.lib]
        set block_view_text($master,$corner) [read $file]
        close $file
    }
    set view $block_view_text($master,$corner)
    set values {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path;" $view]
        set table {cell_rise\(([^)]*)\) \{\s*(?:index_1\("([^"]+)"\);\s*)?values\("([^"]+)"}
        if {$at < 0 || ![regexp -start $at $table $view -> template index row]} {
            error "block clocks: the $corner view of $master has no ${kind}_clock_tree_path"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"}]
        if {$index eq "" && ![regexp $pattern $view -> index]} {
            error "block clocks: the $corner view of $master has no slew index for $template"
        }
        set slews [split $index ,]
        set delays [split $row ,]
        for {set k 0} {$k < [llength $slews] - 1} {incr k} {
            if {$slew <= [lindex $slews $k+1] || $k == [llength $slews] - 2} break
        }
        set low [lindex $slews $k]
        set share [expr {max(0.0, min(1.0, ($slew - $low) / ([lindex $slews $k+1] - $low)))}]
        lappend values [expr {[lindex $delays $k] + $share * ([lindex $delays $k+1] - [lindex $delays $k])}]
    }
    return $values
}

# ----------------------------------------------------------------------------
# Core clock groups
# ----------------------------------------------------------------------------

# The core trunk ends at the slices' clock pins and at taps (clock_tap_*),
# each of which drives one clock gate or a tree of the builder. A group is
# one slice, whose registers stand at the pin's arrival plus the mean of the
# least and most insertion of its view, or the registers behind one tap.
proc clock_groups {} {
    global block_masters
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_tap_* [$inst getName]]} {
            dict set groups [string range [$inst getName] 10 end] [$inst findITerm A]
        } elseif {[[$inst getMaster] getName] in $block_masters} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
                dict set groups [$inst getName] $iterm
            }
        }
    }
    return $groups
}

# Registers behind a net, through buffers, inverters and clock gates
proc sinks_behind {net_name} {
    set sinks {}
    set nets [get_nets $net_name]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_property $pin instance]
            if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
                lappend sinks $pin
            } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]
                    || [get_property $inst is_clock_gate]} {
                foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                    lappend nets {*}[get_nets -quiet -of_objects $output]
                }
            } else {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

# Mean, least and most latency of a clock at some pins
proc arrival_range {pins clock corner} {
    set arrivals {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            lappend arrivals [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $arrivals]} {
        error "clock groups: no arrival of $clock at [llength $pins] pins"
    }
    return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc group_latencies {groups corner} {
    set latencies [dict create]
    dict for {name input} $groups {
        set inst [$input getInst]
        if {[[$inst getMaster] isBlock]} {
            set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
            lassign [block_insertion [[$inst getMaster] getName] $corner [worst_slew $pin $corner]] least most
            set insertion [expr {($least + $most) / 2.0}]
            if {[info exists ::block_clock_lead]} {
                set insertion [expr {$insertion + $::block_clock_lead}]
            }
            set range [lmap value [arrival_range $pin clk $corner] {expr {$value + $insertion}}]
        } else {
            set output [[$inst findITerm Y] getNet]
            set range [arrival_range [sinks_behind [$output getName]] clk $corner]
        }
        dict set latencies $name $range
    }
    return $latencies
}

# Delay cells in front of a group's input, at the input
proc delay_before {input count name} {
    global clock_delay_cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $clock_delay_cell]
    set inst [$input getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    lassign [$input getAvgXY] found x y
    set cells {}
    for {set k 0} {$k < $count} {incr k} {
        set net [$input getNet]
        set held_net [$net isDoNotTouch]
        $net setDoNotTouch 0
        set index 0
        while {[$block findInst ${name}_$index] ne "NULL"} {
            incr index
        }
        set delay [odb::dbInst_create $block $master ${name}_$index]
        $delay setLocation [expr {round($x)}] [expr {round($y)}]
        $delay setPlacementStatus PLACED
        set next [odb::dbNet_create $block ${name}_net_$index]
        $next setSigType CLOCK
        $input disconnect
        $input connect $next
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $next
        $net setDoNotTouch $held_net
        lappend cells $delay $next
    }
    $inst setDoNotTouch $held
    foreach {delay net} $cells {
        $delay setDoNotTouch 1
        $net setDoNotTouch 1
    }
    return $cells
}

# Delay cells just put in front of a group's input are removed again, and
# the input takes back the net that fed the first of them.
proc take_back {input cells} {
    set inst [$input getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set feed [[[lindex $cells 0] findITerm A] getNet]
    set held_feed [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    foreach {delay net} $cells {
        $delay setDoNotTouch 0
        $net setDoNotTouch 0
    }
    $input disconnect
    $input connect $feed
    foreach {delay net} $cells {
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
    }
    $feed setDoNotTouch $held_feed
    $inst setDoNotTouch $held
}

# Every group gets delay cells until its registers' mean reaches the latest
# group as it stood at the start. A first round adds cells at a little over
# their nominal delay, and later rounds use the delay that each group's
# cells were seen to add. Latencies are estimated from the placement, plus
# an offset for each group where one is given (what routing added).
proc shifted_latencies {groups corner offsets} {
    set latencies [group_latencies $groups $corner]
    dict for {name offset} $offsets {
        dict set latencies $name [lmap value [dict get $latencies $name] {expr {$value + $offset}}]
    }
    return $latencies
}

# With a floor, only groups whose earliest register lies below it get cells,
# enough to lift that register over the floor. With a ceiling as well, a
# group whose latest register the new cells take past the ceiling loses them
# again and is left as it stood, if its earliest register lay within the
# skew goal of the ceiling. With clock_balance_steps set, a group takes one
# cell a round, and loses the last again wherever it lifts the group's
# latest register further past the ceiling than it had left the earliest
# below the floor, because a whole cell of about 17 ps overshot the
# ceiling by 9 ps on a group that started far below. The cells of each round are legalized before
# the groups are measured again, because legalization among held cells can
# put a cell several um from its group's input, and that wire then adds
# more delay than the cell itself. The last round only measures.
proc balance_clock_groups {corner {offsets {}} {floor ""} {ceiling ""} {rounds 4}} {
    global clock_delay_step clock_max_skew
    set groups [clock_groups]
    set cell_delay [dict create]
    set added_cells [dict create]
    set round_cells [dict create]
    set left [dict create]
    estimate_parasitics -placement
    set latencies [shifted_latencies $groups $corner $offsets]
    set target [tcl::mathfunc::max {*}[lmap {name range} $latencies {lindex $range 0}]]
    if {$floor ne ""} {
        set target $floor
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        set added 0
        dict for {name range} $latencies {
            lassign $range latency low high
            puts [format "clock balance: round %d %-9s mean %7.1f, %7.1f to %7.1f ps at %s" $round $name \
                $latency $low $high $corner]
            if {[dict exists $added_cells $name]} {
                lassign [dict get $added_cells $name] count before before_low
                dict set cell_delay $name [expr {max(0.5 * $clock_delay_step, ($latency - $before) / $count)}]
                set keep_under [expr {$ceiling ne "" && $high > $ceiling && $before_low >= $ceiling - $clock_max_skew}]
                if {[info exists ::clock_balance_steps] && $ceiling ne "" && $high > $ceiling
                        && $high - $ceiling > $floor - $before_low} {
                    set keep_under 1
                }
                if {$keep_under} {
                    take_back [dict get $groups $name] [dict get $round_cells $name]
                    dict set left $name 1
                    set shift [expr {$latency - $before}]
                    dict set latencies $name [lmap value $range {expr {$value - $shift}}]
                    lassign [dict get $latencies $name] latency low high
                    puts [format "clock balance: round %d %-9s takes back %d cells, which lifted it %.1f ps past the ceiling %.1f ps" \
                        $round $name $count [expr {$high + $shift - $ceiling}] $ceiling]
                }
            }
            if {[dict exists $left $name]} {
                dict unset added_cells $name
                continue
            }
            if {![dict exists $cell_delay $name]} {
                dict set cell_delay $name [expr {($floor eq "" ? 1.25 : 1.0) * $clock_delay_step}]
            }
            if {$floor eq ""} {
                set count [expr {int(floor(($target - $latency) / [dict get $cell_delay $name] \
                    + ($round > 1 ? 0.5 : 0.0)))}]
            } else {
                set count [expr {int(ceil(($target - $low) / [dict get $cell_delay $name]))}]
            }
            if {[info exists ::clock_balance_steps] && $floor ne ""} {
                set count [expr {min($count, 1)}]
            }
            dict unset added_cells $name
            if {$count <= 0 || $round == $rounds} continue
            dict set round_cells $name [delay_before [dict get $groups $name] $count clock_balance_$name]
            dict set added_cells $name [list $count $latency $low]
            incr added $count
        }
        puts [format "clock balance: round %d adds %d delay cells toward %.1f ps" $round $added $target]
        if {!$added} break
        detailed_placement
        estimate_parasitics -placement
        set latencies [shifted_latencies $groups $corner $offsets]
    }
}
