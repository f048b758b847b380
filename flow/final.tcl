# ============================================================================
# final.tcl    Final database, parasitics and sign-off timing
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_stage_corners 13_fill

set reports $level_dir/reports
file mkdir $reports

global_connect
check_supplies
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches from the
# database.
write_db      $level_dir/final.odb.tmp
write_def     $level_dir/final.def
write_verilog $level_dir/final.v
write_verilog -include_pwr_gnd $level_dir/final_pg.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/final.spef
read_stage_parasitics $level_dir/final.spef

report_stage_timing final
report_clock_tree final
check_clock_slew final

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
with_output_to_variable area {report_design_area}
set summary [open $reports/final_area.txt w]
puts $summary [string trim $area]
close $summary

# The database takes its final name only once every check has passed.
file rename -force $level_dir/final.odb.tmp $level_dir/final.odb
