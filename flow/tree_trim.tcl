# ============================================================================
# tree_trim.tcl    Root buffer sized for the tree's insertion goal
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
load_stage_corners 10_cts

set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Root and registers
# ----------------------------------------------------------------------------

# Every register and macro takes the clock through the buffer that the
# port drives, so its size moves the whole tree alike.
set port_net [[$block findBTerm $clock_port] getNet]
set loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
    }
}
if {[llength $loads] != 1} {
    error "tree trim: the $clock_port port drives [llength $loads] cells, where the tree's root alone is expected"
}
set root [lindex $loads 0]
set root_name [$root getName]

lassign [clock_network] tree sinks
set registers {}
foreach pin $sinks {
    if {![[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
        lappend registers $pin
    }
}
set half [expr {[get_property [get_clocks $clock_port] period] / 2.0}]

# Earliest register arrival of each edge at each corner, in ps, the falling
# edge counted from the middle of the period
proc earliest {corner edge} {
    global registers half clock_port
    set best ""
    foreach pin $::registers {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {$edge eq "rise"} {
            set found [regexp "\\($clock_port \\^\\)\\s+r\\s+(-?\[0-9.\]+):" $text -> arrival]
        } else {
            set found [regexp "\\($clock_port v\\)\\s+r\\s+\\S+\\s+f\\s+(-?\[0-9.\]+):" $text -> arrival]
            set arrival [expr {$found ? $arrival - $half : 0}]
        }
        if {!$found} {
            error "tree trim: no $edge arrival at [get_full_name $pin] at $corner"
        }
        if {$best eq "" || $arrival < $best} {
            set best $arrival
        }
    }
    return $best
}

# Largest distance of any figure from the reference
proc deviation {} {
    global clock_insertion_reference
    set worst 0.0
    set text {}
    foreach {corner edge reference} $clock_insertion_reference {
        set value [earliest $corner $edge]
        set worst [expr {max($worst, abs($value - $reference))}]
        lappend text [format "%s %s %+.1f" $corner $edge [expr {$value - $reference}]]
    }
    return [list $worst [join $text {, }]]
}

# ----------------------------------------------------------------------------
# Root size
# ----------------------------------------------------------------------------

set start [[$root getMaster] getName]
set best ""
foreach size [lsort -unique [concat $start $clock_root_sizes]] {
    replace_cell [get_cells $root_name] [lindex [get_lib_cells */$size] 0]
    estimate_parasitics -placement
    lassign [deviation] worst text
    puts [format "tree trim: root %s as %s, worst %.1f ps from the reference (%s)" $root_name $size $worst $text]
    if {$best eq "" || $worst < [lindex $best 1] - 0.05} {
        set best [list $size $worst]
    }
}
lassign $best size worst
replace_cell [get_cells $root_name] [lindex [get_lib_cells */$size] 0]
detailed_placement
estimate_parasitics -placement
puts [format "tree trim: root %s kept as %s, worst %.1f ps from the reference" $root_name $size $worst]

# ----------------------------------------------------------------------------
# Repair and checks
# ----------------------------------------------------------------------------

# The whole tree moves alike, so only paths through ports change
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
report_stage_timing 10_cts
report_clock_tree 10_cts
check_clock_slew 10_cts

save_stage 10_cts
