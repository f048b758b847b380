# ============================================================================
# handoff_sdc_check.tcl    Hand-off constraints against the sign-off slack
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

set corner   $::env(CORNER)
set mode     $::env(MODE)
set handoff  $::env(BUILD_ROOT)
set gate_dir $::env(GATE_LIB_DIR)
set sdc      $::env(SDC_FILE)
set spef     $handoff/$design_name/$design_name.spef
set netlist  $handoff/$design_name/$design_name.v
set limit_ps 1.0

# The file must stand alone
set file [open $sdc]
set text [read $file]
close $file
foreach {pattern what} {{(^|\n)\s*source\s} "sources a file" {reference_pin} "keeps a reference pin"
                        {at_mean_arrival|mean_clock_arrival} "calls a sign-off SDC procedure" {/opt/} "names an install path"} {
    if {[regexp $pattern $text]} {
        error "sdc check: $sdc $what"
    }
}

# ----------------------------------------------------------------------------
# Hand-off netlist and parasitics
# ----------------------------------------------------------------------------

read_kit_lefs
foreach file [block_lefs] {
    read_lef $file
}
read_verilog $netlist
link_design $design_name

foreach file [corner_libraries $corner] {
    set copy $gate_dir/[file tail $file]
    read_liberty [expr {[file exists $copy] ? $copy : $file}]
}

read_spef $spef
read_constraints
read_spef $spef

# Every driver of a connected net must have its parasitics
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "sdc check: the annotation report has no count of unannotated drivers"
}
set missing 0
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
        puts "sdc check: no parasitics on the net of $name"
        incr missing
    }
}
if {$missing} {
    error "sdc check: $missing connected drivers have no parasitics in $spef"
}

# ----------------------------------------------------------------------------
# Worst slack against sign-off
# ----------------------------------------------------------------------------

# Sign-off times recovery, removal and clock gating checks as well, which no
# SDC command switches on
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

set report [open $::env(REPORT) w]
puts $report [format "%-12s %-6s %-6s %-6s %12s %12s %9s  %s" level mode corner check slack_ps signoff_ps diff_ps result]
set missed 0
foreach {side check} {max setup min hold} {
    with_output_to_variable text [list report_worst_slack -$side -digits 6]
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
        error "sdc check: no worst $check slack in: $text"
    }
    set signoff [expr {$::env(SIGNOFF_[string toupper $check]_NS) * 1000.0}]
    set diff [expr {abs($slack - $signoff) < 0.0005 ? 0.0 : $slack - $signoff}]
    set result [expr {abs($diff) <= $limit_ps ? "match" : "MISS"}]
    if {$result ne "match"} {
        incr missed
    }
    set line [format "%-12s %-6s %-6s %-6s %12.3f %12.3f %+9.3f  %s" $design_name $mode $corner $check $slack $signoff $diff $result]
    puts $report $line
    puts "sdc check: $line"
}
close $report

# ----------------------------------------------------------------------------
# Port slack for the read-back of the views
# ----------------------------------------------------------------------------

if {[info exists ::env(PORT_SLACK)]} {
    set table [open $::env(PORT_SLACK) w]
    puts $table "port\tdirection\tsetup_ps\thold_ps"
    foreach port [get_ports *] {
        puts $table "[get_full_name $port]\t[get_property $port direction]\t[get_property $port slack_max]\t[get_property $port slack_min]"
    }
    close $table
}

if {$missed} {
    error "sdc check: $sdc differs from sign-off by more than $limit_ps ps in $missed checks"
}
puts "sdc check: $design_name $mode $corner matches sign-off within $limit_ps ps"
