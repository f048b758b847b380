# ============================================================================
# view_readback.tcl    Top views read back in a minimal die
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set corner   $::env(CORNER)
set view_dir $::env(BUILD_ROOT)/$design_name
set period   $::env(CORE_PERIOD_PS)

if {![string is double -strict $period] || $period <= 0} {
    error "view readback: no core clock period in CORE_PERIOD_PS"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $view_dir/$design_name.lef
foreach vt $vt_flavors {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_[dict get $liberty_releases INVBUF]
}
read_liberty $view_dir/${design_name}_$corner.lib
read_verilog $::env(WRAPPER)
link_design kiskadee_die

set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL" || ![$master isBlock]} {
    error "view readback: the abstract holds no block $design_name"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set abstract [format "%.3f um by %.3f um, %d pins" [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}] [llength [$master getMTerms]]]
puts "view readback: abstract $abstract"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The die's clocks stay ideal, so the view's clock tree arcs put the block's
# registers at the die's edge, from which the budgets count.
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

create_clock -name noc_clk -period 1250 [get_ports noc_clk]
set_clock_uncertainty -setup 25 [get_clocks noc_clk]
set_clock_uncertainty -hold  8  [get_clocks noc_clk]

# Functional mode: root muxes pass clk and noc_clk, no shift
set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4  [all_outputs]
set_load 10 [get_ports upd_ready]

# ----------------------------------------------------------------------------
# Port budgets by interface
# ----------------------------------------------------------------------------

# Interface, clock, direction, budget in ps and ports. The update, fill and
# drain budgets are the requirements', BIST and scan the sign-off
# configuration's.
set interfaces {
    update_in   clk     input  450 {upd_valid upd_op upd_offset upd_data}
    update_out  clk     output 550 {upd_ready}
    fill_in     noc_clk input  500 {fill_valid fill_data}
    fill_out    noc_clk output 500 {fill_credit}
    drain_in    noc_clk input  500 {drain_credit}
    drain_out   noc_clk output 500 {drain_valid drain_data}
    bist_in     clk     input  500 {mbist_start}
    bist_out    clk     output 500 {mbist_done mbist_fail}
    scan_in     clk     input  500 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                                    scan_in[12] scan_in[13]}
    scan_out    clk     output 500 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                    scan_out[12] scan_out[13]}
    noc_scan_in noc_clk input  500 {scan_in[14] scan_in[15]}
    noc_scan_out noc_clk output 500 {scan_out[14] scan_out[15]}
}
foreach {name clock direction budget ports} $interfaces {
    set objects [get_ports $ports]
    if {$direction eq "input"} {
        set_input_delay -clock $clock -max $budget $objects
        set_input_delay -clock $clock -min 0 $objects
    } else {
        set_output_delay -clock $clock -max $budget $objects
        set_output_delay -clock $clock -min 0 $objects
    }
}

# Chains 0 to 13 are static in this mode and have no setup check, as in the
# block's own constraints
set_false_path -setup -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]

# ----------------------------------------------------------------------------
# Flat figures
# ----------------------------------------------------------------------------

set flat {}
set file [open $::env(FLAT_PORTS)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] port direction setup hold
    dict set flat $port [list $setup $hold]
}
close $file

set arrivals {}
set file [open $::env(FLAT_ARRIVALS)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] clock kind pin early late
    dict set arrivals $clock $kind [list $early $late]
}
close $file

# ----------------------------------------------------------------------------
# Port arcs against the flat run
# ----------------------------------------------------------------------------

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

set report [open $::env(REPORT) w]
puts $report "View read-back of $view_dir at $corner, abstract $abstract"
puts $report "Slack in ps, view in the die against the flat run of the block's layout"
puts $report ""
puts $report [format "%-12s %-8s %6s %5s %10s %10s %15s %10s %10s %15s" interface clock budget ports \
    view_setup flat_setup setup_diff view_hold flat_hold hold_diff]

set lost {}
set missed {}
foreach {name clock direction budget ports} $interfaces {
    set rows {}
    foreach port [get_ports $ports] {
        set label [get_full_name $port]
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        set static [expr {[regexp {^scan_in\[([0-9]+)\]$} $label -> chain] && $chain < 14}]
        if {![finite $hold] || (!$static && ![finite $setup])} {
            lappend lost $label
            continue
        }
        if {![dict exists $flat $label]} {
            error "view readback: $label is missing from the flat figures"
        }
        lassign [dict get $flat $label] flat_setup flat_hold
        if {$hold < 0 || ([finite $setup] && $setup < 0)} {
            lappend missed $label
        }
        lappend rows [list $setup $hold $flat_setup $flat_hold]
    }
    if {![llength $rows]} continue
    set cells {}
    foreach index {0 2} {
        set values [lmap row $rows {expr {[finite [lindex $row $index]] ? [lindex $row $index] : [continue]}}]
        lappend cells [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-"}]
    }
    set setup_diffs [lmap row $rows {expr {[finite [lindex $row 0]] ? [lindex $row 0] - [lindex $row 2] : [continue]}}]
    set hold_diffs [lmap row $rows {expr {[lindex $row 1] - [lindex $row 3]}}]
    set setup_range [expr {[llength $setup_diffs] ? [format "%+.1f..%+.1f" [tcl::mathfunc::min {*}$setup_diffs] \
        [tcl::mathfunc::max {*}$setup_diffs]] : "-"}]
    set hold_range [format "%+.1f..%+.1f" [tcl::mathfunc::min {*}$hold_diffs] [tcl::mathfunc::max {*}$hold_diffs]]
    set view_hold [format %.1f [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]]
    set flat_hold [format %.1f [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]]
    puts $report [format "%-12s %-8s %6d %5d %10s %10s %15s %10s %10s %15s" $name $clock $budget [llength $rows] \
        {*}$cells $setup_range $view_hold $flat_hold $hold_range]
}

# ----------------------------------------------------------------------------
# Clock insertion against the flat run
# ----------------------------------------------------------------------------

# Least and most insertion of one clock pin of the view, from the rising
# tables of its clock tree path arcs at the given slew
proc view_insertion {text pin slew} {
    set start [string first "pin(\"$pin\") \{" $text]
    if {$start < 0} {
        error "no pin $pin"
    }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set values {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $kind]
        if {![regexp $pattern $group -> template row]} {
            error "no ${kind}_clock_tree_path at $pin"
        }
        if {![regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index]} {
            error "no slew index for $template"
        }
        set slews [split $index ,]
        set delays [split $row ,]
        for {set k 0} {$k < [llength $slews] - 2} {incr k} {
            if {$slew <= [lindex $slews $k+1]} break
        }
        set low [lindex $slews $k]
        set share [expr {max(0.0, min(1.0, ($slew - $low) / ([lindex $slews $k+1] - $low)))}]
        lappend values [expr {[lindex $delays $k] + $share * ([lindex $delays $k+1] - [lindex $delays $k])}]
    }
    return $values
}

set file [open $view_dir/${design_name}_$corner.lib]
set view_text [read $file]
close $file

puts $report ""
puts $report "Insertion in ps: the view's clock tree arcs at the pin's slew, the flat run's reference register"
puts $report "(early and late, from which the budgets count), mean register and earliest and latest register"
puts $report ""
puts $report [format "%-8s %7s %10s %10s %12s %12s %10s %12s %12s" clock slew_ps view_least view_most \
    ref_early ref_late flat_mean flat_earliest flat_latest]
foreach clock {clk noc_clk} {
    set slew [get_property [get_pins u_block/$clock] slew_max_rise]
    if {[catch {view_insertion $view_text $clock $slew} insertion]} {
        lappend lost "$clock ($insertion)"
        continue
    }
    if {![dict exists $arrivals $clock reference] || ![dict exists $arrivals $clock range]} {
        error "view readback: no flat arrivals of $clock in $::env(FLAT_ARRIVALS)"
    }
    puts $report [format "%-8s %7.1f %10.1f %10.1f %12.1f %12.1f %10.1f %12.1f %12.1f" $clock $slew {*}$insertion \
        {*}[dict get $arrivals $clock reference] [lindex [dict get $arrivals $clock mean] 0] \
        {*}[dict get $arrivals $clock range]]
}

foreach port $lost {
    puts $report "lost arc: $port"
}
foreach port $missed {
    puts $report "budget missed: $port"
}
close $report

set file [open $::env(REPORT)]
puts [read $file]
close $file

if {[llength $lost]} {
    error "view readback: [llength $lost] ports or clocks of the $corner view have lost their arcs, such as [lindex $lost 0]"
}
if {[llength $missed]} {
    error "view readback: [llength $missed] ports miss their budget at $corner, such as [lindex $missed 0]"
}
puts "view readback: $corner view loads and times every budgeted port"
