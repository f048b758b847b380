# ============================================================================
# noc_tree_trim.tcl    NoC tree delayed to its reference insertion
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners_top.tcl
load_stage_corners 10_cts_top

set ::clock_tree_built 1
read_stage_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Functional feed of the NoC tree
# ----------------------------------------------------------------------------

# The noc_clk port buffer feeds the functional side of the NoC root alone.
# Delay cells behind it move every noc_clk register alike in func and leave
# the scan clock's path, and so the trees' balance in shift, as the tree
# stage left them.
set port_net [[$block findBTerm noc_clk] getNet]
set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] != 1} {
    error "noc tree trim: the noc_clk port drives [llength $port_loads] cells, where its port buffer alone is expected"
}
set port_buffer [[lindex $port_loads 0] getInst]
set feed [[$port_buffer findITerm Y] getNet]
set loads [lmap iterm [$feed getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $loads {
    puts "noc tree trim: the port buffer drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
if {![llength $loads]} {
    error "noc tree trim: the noc_clk port buffer drives nothing"
}
lassign [[[lindex $loads 0] getInst] getLocation] mux_x mux_y

set registers [all_registers -clock [get_clocks noc_clk] -clock_pins]

# Largest distance of any corner's mean arrival from its reference
proc deviation {} {
    global noc_insertion_reference
    set worst 0.0
    set text {}
    foreach {corner reference} $noc_insertion_reference {
        lassign [arrival_range $::registers noc_clk $corner] mean low high
        set worst [expr {max($worst, abs($mean - $reference))}]
        lappend text [format "%s %+.1f" $corner [expr {$mean - $reference}]]
    }
    return [list $worst [join $text {, }]]
}

# ----------------------------------------------------------------------------
# Delay chain
# ----------------------------------------------------------------------------

set chain {}

proc insert_chain {count size} {
    global block db feed loads mux_x mux_y chain
    set master [$db findMaster $size]
    set driver_net $feed
    for {set index 0} {$index < $count} {incr index} {
        set cell [odb::dbInst_create $block $master noc_trim_delay_$index]
        set net [odb::dbNet_create $block noc_trim_delay_net_$index]
        $net setSigType CLOCK
        [$cell findITerm A] connect $driver_net
        [$cell findITerm Y] connect $net
        $cell setLocation $mux_x $mux_y
        $cell setPlacementStatus PLACED
        lappend chain $cell $net
        set driver_net $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driver_net
    }
}

proc remove_chain {} {
    global feed loads chain
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $feed
    }
    foreach {cell net} $chain {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
    set chain {}
}

lassign [deviation] worst text
puts [format "noc tree trim: no delay cell, worst %.1f ps from the reference (%s)" $worst $text]
set best [list 0 "" $worst]
for {set count 1} {$count <= $noc_delay_cells_max} {incr count} {
    foreach size $noc_delay_sizes {
        insert_chain $count $size
        estimate_parasitics -placement
        lassign [deviation] worst text
        puts [format "noc tree trim: %d x %s, worst %.1f ps from the reference (%s)" $count $size $worst $text]
        if {$worst < [lindex $best 2] - 0.05} {
            set best [list $count $size $worst]
        }
        remove_chain
    }
}

lassign $best count size worst
if {$count > 0} {
    insert_chain $count $size
    foreach {cell net} $chain {
        $cell setDoNotTouch 1
        $net setDoNotTouch 1
    }
}
detailed_placement
estimate_parasitics -placement
lassign [deviation] worst text
puts [format "noc tree trim: %d delay cells kept%s, worst %.1f ps from the reference (%s)" \
    $count [expr {$count ? " ($size)" : ""}] $worst $text]

# The port delays count from the registers' mean arrival as the constraints
# are read, so they are read again for the moved tree. Read once at the
# tree's old arrival, they made the repair below pad 107 NoC ends for hold
# misses that the moved port delays do not have.
read_stage_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair and checks
# ----------------------------------------------------------------------------

# The whole NoC tree moves alike, so only paths through its ports and
# crossings change
source $::env(REPAIR_SETTINGS)
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_timing_setup

estimate_parasitics -placement
report_stage_timing 10_cts_top
report_clock_tree 10_cts_top
report_block_clocks 10_cts_top
check_clock_slew 10_cts_top

save_stage 10_cts_top
