# ============================================================================
# clock_report.tcl    Clock tree latency and skew by corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
if {[llength $block_masters]} {
    source $flow_dir/corners_top.tcl
} else {
    source $flow_dir/corners.tcl
}

# A test case may tighten the limits
if {[info exists ::env(CHECK_LIMITS)] && $::env(CHECK_LIMITS) ne ""} {
    source $::env(CHECK_LIMITS)
}

set stage  $::env(CHECK_STAGE)
set report [open $::env(REPORT) w]

proc say {text} {
    puts $::report $text
    puts $text
}

proc stop {text} {
    say "FAIL  $text"
    say "clock_report: FAIL"
    close $::report
    exit 1
}

# Port budgets play no part in latency, so the constraints are read as they
# are before the tree, which saves a timing pass for every register.
load_stage_corners $stage
set_propagated_clock [all_clocks]

say "Clock trees of $level: $level_dir/$stage.odb, constraints $::env(SDC_FILE)"
say ""
say "Latency is the midpoint of the early and late arrival of the rising clock edge"
say "at a clock pin, in ps. Skew is the spread of latency over every register and"
say "macro clock pin of one clock. A hardened block's registers are taken at its"
say "clock pin's latency plus the mean of the least and most insertion that its"
say "timing view gives at that pin's slew (an estimate, not flat timing). The"
say "limits hold at every corner: skew clock_max_skew ($clock_max_skew ps) and latency"
say "own_clock_latency_max ($own_clock_latency_max ps) of the level's settings."
say ""

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

lassign [clock_network] tree sinks
if {![llength $sinks]} {
    stop "the clocks reach no register or macro"
}
set tree_pins {}
foreach pin $tree {
    dict set tree_pins [get_full_name $pin] 1
}

# Buffers and inverters that each clock passes through on the way to its
# sinks, so that a clock left without a tree is found beside a built one
foreach clock [all_clocks] {
    set buffers {}
    set reached 0
    set nets {}
    foreach source [get_property $clock sources] {
        lappend nets {*}[get_nets -quiet -of_objects $source]
    }
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![dict exists $tree_pins [get_full_name $pin]]} {
                incr reached
                continue
            }
            set inst [get_property $pin instance]
            if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
                dict set buffers [get_full_name $inst] 1
            }
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                lappend nets {*}[get_nets -quiet -of_objects $output]
            }
        }
    }
    say "Tree of [get_name $clock]: [dict size $buffers] buffers and inverters before $reached clock pins"
    if {$reached && ![dict size $buffers]} {
        lappend bare "[get_name $clock] reaches $reached clock pins with no buffer between"
    }
}
if {[info exists bare]} {
    stop "no clock tree: [join $bare {, }]"
}

set spef $level_dir/$stage.spef
if {![file exists $spef]} {
    stop "no parasitics at $spef"
}
read_spef $spef

# ----------------------------------------------------------------------------
# Insertion inside hardened blocks
# ----------------------------------------------------------------------------

# Least and most insertion of a block's view at one corner, interpolated in
# its clock tree path tables at the clock pin's slew and held at their ends.
proc view_insertion {master corner slew} {
    global view_text
    if {![info exists view_text($master,$corner)]} {
        set file [open $::env(BUILD_ROOT)/$master/${master}_$corner.lib]
        set view_text($master,$corner) [read $file]
        close $file
    }
    set view $view_text($master,$corner)
    set values {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path;" $view]
        set table {cell_rise\(([^)]*)\) \{\s*(?:index_1\("([^"]+)"\);\s*)?values\("([^"]+)"}
        if {$at < 0 || ![regexp -start $at $table $view -> template index row]} {
            stop "the $corner view of $master has no ${kind}_clock_tree_path"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"}]
        if {$index eq "" && ![regexp $pattern $view -> index]} {
            stop "the $corner view of $master has no slew index for $template"
        }
        set slews [split $index ,]
        set delays [split $row ,]
        set value [lindex $delays end]
        for {set k 0} {$k < [llength $slews] - 1} {incr k} {
            set low [lindex $slews $k]
            set high [lindex $slews $k+1]
            if {$slew <= $high || $k == [llength $slews] - 2} {
                set share [expr {max(0.0, min(1.0, ($slew - $low) / ($high - $low)))}]
                set value [expr {[lindex $delays $k] + $share * ([lindex $delays $k+1] - [lindex $delays $k])}]
                break
            }
        }
        lappend values $value
    }
    return $values
}

# ----------------------------------------------------------------------------
# Latency by corner and clock
# ----------------------------------------------------------------------------

proc summary {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    format "%6d %8.1f %8.1f %8.1f" [llength $values] [tcl::mathfunc::min {*}$values] $mean \
        [tcl::mathfunc::max {*}$values]
}

set kinds {registers macros blocks}
set misses {}
set verdicts {}
say [format "%-7s %-9s %-10s %6s %8s %8s %8s" corner clock kind pins min_ps mean_ps max_ps]
foreach corner $timing_corners {
    set latency {}
    set names {}
    foreach pin $sinks {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        set found [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text]
        if {![llength $found]} {
            stop "no rising clock arrival at [get_full_name $pin] at $corner"
        }
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        set master [[$inst getMaster] getName]
        if {$master in $block_masters} {
            set kind blocks
        } elseif {[[$inst getMaster] isBlock]} {
            set kind macros
        } else {
            set kind registers
        }
        foreach {match clock early late} $found {
            set value [expr {($early + $late) / 2.0}]
            if {$kind eq "blocks"} {
                lassign [view_insertion $master $corner [worst_slew $pin $corner]] least most
                set value [expr {$value + ($least + $most) / 2.0}]
            }
            dict lappend latency $clock $kind $value
            dict lappend names $clock [list $value [get_full_name $pin]]
        }
    }

    foreach clock [lsort [dict keys $latency]] {
        set all {}
        foreach kind $kinds {
            set values {}
            foreach {name value} [dict get $latency $clock] {
                if {$name eq $kind} {
                    lappend values $value
                }
            }
            if {[llength $values]} {
                say [format "%-7s %-9s %-10s %s" $corner $clock $kind [summary $values]]
            }
            lappend all {*}$values
        }
        set ranked [lsort -real -index 0 [dict get $names $clock]]
        set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
        set longest [tcl::mathfunc::max {*}$all]
        set skew_ok [expr {$skew <= $clock_max_skew}]
        set latency_ok [expr {$longest <= $own_clock_latency_max}]
        lappend verdicts [format "%s  skew %-3s %-9s %6.1f ps (limit %s ps), earliest %s, latest %s" \
            [expr {$skew_ok ? "PASS" : "FAIL"}] $corner $clock $skew $clock_max_skew \
            [lindex $ranked 0 1] [lindex $ranked end 1]]
        lappend verdicts [format "%s  latency %-3s %-9s %6.1f ps (limit %s ps)" \
            [expr {$latency_ok ? "PASS" : "FAIL"}] $corner $clock $longest $own_clock_latency_max]
        if {!$skew_ok} {
            lappend misses "skew $corner $clock"
        }
        if {!$latency_ok} {
            lappend misses "latency $corner $clock"
        }
    }
}
say ""
foreach line $verdicts {
    say $line
}
say ""
say "The shift mode is not measured. Its scan clock is defined on the slice's clock"
say "port, or selected by the top's root muxes, so it runs on the same trees."
if {[llength $misses]} {
    say "clock_report: FAIL ([join $misses {, }])"
    close $report
    exit 1
}
say "clock_report: PASS"
close $report
