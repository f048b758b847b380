# ============================================================================
# common.tcl    Shared set-up for the layout stages
# ============================================================================

set level        $::env(LEVEL)
set level_dir    $::env(LEVEL_DIR)
set flow_dir     $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)

set_thread_count $::env(FLOW_THREADS)
source $flow_dir/$level.cfg.tcl

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

proc kit_libraries {corner} {
    global lib_dir vt_flavors macro_masters
    set files {}
    foreach vt $vt_flavors {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
        }
    }
    # Macros and blocks last: the first library read sets the time unit.
    foreach master $macro_masters {
        lappend files $lib_dir/$master.lib
    }
    foreach master $::block_masters {
        lappend files $::env(BUILD_ROOT)/$master/${master}_$corner.lib
    }
    return $files
}

proc read_kit_lefs {} {
    global lef_dir vt_flavors macro_masters
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $vt_flavors {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $lef_dir/$master.lef
    }
}

proc read_kit_libraries {} {
    foreach file [kit_libraries SS] {
        read_liberty $file
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Object queries in the SDC are counted while it is read, and a query that
# matches nothing stops the stage, because the timer only warns about it.
set sdc_misses {}

proc read_constraints {} {
    global sdc_misses
    set sdc_misses {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command ::sdc_query_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::sdc_query_COMMAND {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::sdc_misses [list COMMAND {*}$args]
            }
            return $found
        }]
    }
    set status [catch {read_sdc $::env(SDC_FILE)} message]
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command {}
        rename ::sdc_query_$command ::$command
    }
    if {$status} {
        error "constraints: $message"
    }
    if {[llength $sdc_misses]} {
        foreach miss $sdc_misses {
            puts "constraints: matches nothing: $miss"
        }
        error "constraints: [llength $sdc_misses] queries match nothing in $::env(SDC_FILE)"
    }
    source $::platform_dir/setRC.tcl
    if {[info exists ::extra_layer_rc]} {
        foreach {layer resistance} $::extra_layer_rc {
            set_layer_rc -layer $layer -resistance $resistance
        }
    }
}

# ----------------------------------------------------------------------------
# Stage database
# ----------------------------------------------------------------------------

proc load_stage {stage} {
    global level_dir
    read_db $level_dir/$stage.odb
    read_kit_libraries
    read_constraints
    apply_routing_layers
    set_dont_use $::dont_use_cells
}

proc save_stage {stage} {
    global level_dir
    write_db $level_dir/$stage.odb
    write_def $level_dir/$stage.def
    write_verilog $level_dir/$stage.v
}

proc apply_routing_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc run_python {script args} {
    global flow_dir
    exec $::env(PYTHON) $flow_dir/$script {*}$args >@ stdout 2>@ stderr
}

proc block_lefs {} {
    global block_masters
    set files {}
    foreach master $block_masters {
        lappend files $::env(BUILD_ROOT)/$master/$master.lef
    }
    return $files
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
                incr open
            }
        }
    }
    if {$open} {
        error "supply: $open supply pins unconnected"
    }
}

# An endpoint without a constraint stops the stage. The one exception is an
# endpoint reached only from asynchronous ports that the constraints bound
# with set_max_delay alone: the timer gives those ports no arrival, so it
# lists the endpoint, which is printed here with the ports that reach it.
proc check_timing_setup {} {
    with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
    set report [string trim $report]
    if {$report eq ""} return
    set endpoints {}
    foreach line [split $report "\n"] {
        if {[string match "  *" $line]} {
            lappend endpoints [string trim $line]
        }
    }
    if {![llength $endpoints]} {
        puts $report
        error "timing setup: the setup check's report could not be read"
    }
    set open 0
    foreach name $endpoints {
        set object [get_pins -quiet $name]
        if {$object eq ""} {
            set object [get_ports -quiet $name]
        }
        set starts [lsort -unique [lmap start [get_fanin -to $object -startpoints_only -flat] {get_full_name $start}]]
        set others [lmap start $starts {expr {$start in $::asynchronous_ports ? [continue] : $start}}]
        if {[llength $starts] && ![llength $others]} {
            puts "timing setup: $name is reached only from asynchronous ports $starts"
        } else {
            puts "timing setup: $name is unconstrained"
            incr open
        }
    }
    if {$open} {
        error "timing setup: $open unconstrained endpoints"
    }
}
