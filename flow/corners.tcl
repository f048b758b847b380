# ============================================================================
# corners.tcl    Timing corners and reports after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

proc corner_libraries {corner} {
    global lib_dir vt_flavors macro_masters liberty_releases
    set files {}
    foreach vt $vt_flavors {
        dict for {group release} $liberty_releases {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
        }
    }
    foreach master $macro_masters {
        lappend files $lib_dir/$master.lib
    }
    foreach master $::block_masters {
        lappend files $::env(BUILD_ROOT)/$master/${master}_$corner.lib
    }
    return $files
}

# The clock wires are estimated on their own layer, so the platform's wire
# values, which every read of the constraints restores, are overridden here.
proc read_stage_constraints {} {
    global clock_wire_layer
    read_constraints
    set_wire_rc -clock -layer $clock_wire_layer
}

# Port delays take the registers' mean clock arrival as the constraints are
# read, so they are read again once the extracted parasitics are in, and the
# parasitics once more after them, since set_load replaces the port loads.
proc read_stage_parasitics {spef} {
    read_spef $spef
    read_stage_constraints
    read_spef $spef
}

proc load_stage_corners {stage} {
    global level_dir timing_corners
    read_db $level_dir/$stage.odb
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach file [corner_libraries $corner] {
            read_liberty -corner $corner $file
        }
    }
    read_stage_constraints
    apply_routing_layers
    set_dont_use $::dont_use_cells
}

# ----------------------------------------------------------------------------
# Timing by corner
# ----------------------------------------------------------------------------

# Worst slack, total negative slack and failing endpoints of one corner and
# side, from the endpoint list of the timer.
proc corner_slack {corner side} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -format end
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $text "\n"] {
        if {![regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        error "timing: no $side endpoint found at $corner"
    }
    return [list $worst $total $failing]
}

proc report_stage_timing {stage} {
    global level_dir timing_corners
    file mkdir $level_dir/reports
    set summary [open $level_dir/reports/${stage}_timing.txt w]
    puts $summary [format "%-8s %-6s %10s %12s %8s" corner check worst_ps total_ps failing]
    foreach corner $timing_corners {
        foreach {side check} {max setup min hold} {
            lassign [corner_slack $corner $side] worst total failing
            puts $summary [format "%-8s %-6s %10.1f %12.1f %8d" $corner $check $worst $total $failing]
            puts [format "timing: %s %s %s worst %.1f ps, total %.1f ps, %d failing" \
                $stage $corner $check $worst $total $failing]
        }
    }
    close $summary

    set paths $level_dir/reports/${stage}_paths.rpt
    report_checks -path_delay max -scenes [lindex $timing_corners 0] -group_path_count 10 \
        -fields {slew capacitance fanout} -digits 1 > $paths
    report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $paths
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# The clock network from each clock's source port: pins of the buffers,
# inverters and clock gates that pass it on (tree), and the clock pins of the
# registers and macros that it ends on (sinks).
proc clock_network {} {
    set tree {}
    set sinks {}
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend nets {*}[get_nets -quiet -of_objects $source]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_property $pin instance]
            if {[get_property $inst is_buffer] || [get_property $inst is_inverter] || [get_property $inst is_clock_gate]} {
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

proc worst_slew {pin corner} {
    with_output_to_variable text {report_slews -scenes $corner -digits 2 $pin}
    set slew 0.0
    foreach value [regexp -all -inline {[0-9.]+:[0-9.]+} $text] {
        set slew [expr {max($slew, [lindex [split $value :] 1])}]
    }
    return $slew
}

# Slew at each clock pin by corner. The clock pins of registers and macros
# are held to the limit at the typical corner, where sign-off measures it;
# the tree's own pins are reported. A pin over the limit stops the stage.
proc check_clock_slew {stage} {
    global level_dir timing_corners clock_slew_corner clock_slew_limit
    lassign [clock_network] tree sinks
    if {![llength $sinks]} {
        error "clock slew: the clock network reaches no register"
    }
    set table [open $level_dir/reports/${stage}_clock_slew.txt w]
    puts $table "[llength $tree] tree pins, [llength $sinks] clock pins of registers and macros"
    puts $table [format "%-8s %-6s %8s  %s" corner pins worst_ps pin]
    set over {}
    foreach corner $timing_corners {
        foreach kind {sinks tree} {
            set worst 0.0
            set worst_pin ""
            foreach pin [set $kind] {
                set slew [worst_slew $pin $corner]
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
                if {$kind eq "sinks" && $corner eq $clock_slew_corner && $slew > $clock_slew_limit} {
                    lappend over "[get_full_name $pin] [format %.1f $slew]"
                }
            }
            puts $table [format "%-8s %-6s %8.1f  %s" $corner $kind $worst $worst_pin]
            puts [format "clock slew: %s %s %s worst %.1f ps at %s" $stage $corner $kind $worst $worst_pin]
        }
    }
    foreach line $over {
        puts $table "over $line"
    }
    close $table
    if {[llength $over]} {
        foreach line [lrange $over 0 19] {
            puts "clock slew: over $clock_slew_limit ps at $clock_slew_corner: $line"
        }
        error "clock slew: [llength $over] clock pins over $clock_slew_limit ps at $clock_slew_corner"
    }
}

# Latency at each clock pin of a register or macro, midway between its early
# and late arrival, and the tree's reports by corner.
proc report_clock_tree {stage} {
    global level_dir timing_corners
    lassign [clock_network] tree sinks
    set table [open $level_dir/reports/${stage}_clock_latency.txt w]
    puts $table [format "%-8s %8s %8s %8s %8s %8s  %s" corner sinks min_ps mean_ps max_ps spread_ps macros_ps]
    foreach corner $timing_corners {
        set registers {}
        set macros {}
        foreach pin $sinks {
            with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
            if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
                error "clock latency: no rising arrival at [get_full_name $pin]"
            }
            set latency [expr {($early + $late) / 2.0}]
            if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
                lappend macros $latency
            } else {
                lappend registers $latency
            }
        }
        set low  [tcl::mathfunc::min {*}$registers]
        set high [tcl::mathfunc::max {*}$registers]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set range [expr {[llength $macros] ? [format "%.1f-%.1f" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]] : "-"}]
        puts $table [format "%-8s %8d %8.1f %8.1f %8.1f %8.1f  %s" $corner [llength $registers] $low $mean $high \
            [expr {$high - $low}] $range]
        puts [format "clock latency: %s %s registers %.1f to %.1f ps (mean %.1f), macros %s ps" \
            $stage $corner $low $high $mean $range]
    }
    close $table

    set file $level_dir/reports/${stage}_clock.rpt
    close [open $file w]
    foreach corner $timing_corners {
        report_clock_latency -scenes $corner -digits 1 >> $file
        report_clock_skew -setup -scenes $corner -digits 1 >> $file
        report_clock_skew -hold -scenes $corner -digits 1 >> $file
    }
}
