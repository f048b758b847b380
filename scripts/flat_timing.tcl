# ============================================================================
# flat_timing.tcl    Top and slices timed flat, one corner
# ============================================================================

# The top's netlist is linked with the slice's netlist in each of the four
# slice instances, and each copy takes the slice's own parasitics. One
# corner is loaded a session, so that no clock latency mixes corners.

set corner   $::env(CORNER)
set out_dir  $::env(OUT_DIR)
set spefs    $::env(SLICE_SPEF)
file mkdir $out_dir

set ::env(LEVEL) kiskadee_psb
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The slice is read as its netlist, so its macros join the top's and the
# slice's view is left out.
set macro_masters {fakeregfile_64x64 fakeregfile_128x64}
set slice_masters $block_masters
set block_masters {}

read_kit_lefs
define_corners $corner
foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier kiskadee_psb

set ::clock_tree_built 1
read_constraints

# The paths between registers and macros are judged here. Port budgets count
# from the mean register arrival, which the slices' own registers move in a
# flat netlist, so the ports stay with sign-off, which reads the slices'
# views as the budgets were set.
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]

read_spef $::env(TOP_SPEF)
# Slice instances by name, from the top's netlist
set file [open $::env(TOP_NETLIST)]
set netlist [read $file]
close $file
set slices {}
foreach master $slice_masters {
    foreach {-> name} [regexp -all -inline -line "^\\s*$master\\s+(\\S+)\\s*\\(" $netlist] {
        lappend slices [string trimleft $name "\\"]
    }
}
if {[llength $slices] != 4} {
    error "flat timing: [llength $slices] slice instances in the top's netlist, where 4 are placed"
}
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every driver of a connected net must have its parasitics, or a copy of
# the slice was missed. Outputs that drive no net are listed too and left out.
report_parasitic_annotation -report_unannotated > $out_dir/annotation_$corner.txt
set file [open $out_dir/annotation_$corner.txt]
set annotation [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "flat timing: the annotation report has no count of unannotated drivers"
}
set missing 0
foreach line [lrange [split $annotation "\n"] 1 end] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Found *" $pin]} continue
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
        puts "flat timing: no parasitics on the net of $pin"
        incr missing
    }
}
puts "flat timing: $corner, $listed drivers listed without parasitics, $missing of them on connected nets"
if {$missing} {
    error "flat timing: $missing connected drivers have no parasitics"
}

set summary [open $out_dir/timing_$corner.txt w]
puts $summary [format "%-8s %-6s %10s %12s %8s" corner check worst_ps total_ps failing]
set failed 0
foreach {side check} {max setup min hold} {
    lassign [corner_slack $corner $side] worst total failing
    puts $summary [format "%-8s %-6s %10.1f %12.1f %8d" $corner $check $worst $total $failing]
    puts [format "flat timing: %s %s worst %.1f ps, total %.1f ps, %d failing" $corner $check $worst $total $failing]
    if {$failing} {
        incr failed
    }
    report_checks -path_delay $side -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
        > $out_dir/paths_${check}_$corner.rpt
}
close $summary

if {$failed} {
    error "flat timing: $corner misses [expr {$failed == 2 ? "setup and hold" : "a check"}]"
}
puts "flat timing: $corner passes"
