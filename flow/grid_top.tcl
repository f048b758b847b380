# ============================================================================
# grid_top.tcl    Top grid, bumps to rails and slice pins
# ============================================================================

if {$ir_repair ni {0 1}} {
    error "grid: IR_REPAIR is $ir_repair, where 0 or 1 is expected"
}
if {!$ir_repair} {
    dict set strap_m7_slices pitch [dict get $strap_m7 pitch]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $strap_m5
strap core M6 $strap_m6
strap core M7 $strap_m7
if {$ir_repair} {
    strap core M7 $strap_m7_leg -number_of_straps \
        [expr {int(($west_leg_width - [dict get $strap_m7_leg offset]) / [dict get $strap_m7_leg pitch]) + 1}]
}
strap core M8 $strap_m8
strap core M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Slices take M7 straps across their M6 pins. The slice's own analysis
# takes those pins as ideal, so the M7 pitch bounds the drop along them.
# Below the slices the core straps stop at the halo, where the rows end:
# M5 strap ends beside the slices' pins left the router no way past them
# (245 end-of-line and spacing faults on M5). The other sides keep no halo,
# because the grid fills a gap between a halo and the notch edge with M8
# slivers closer than the layer's spacing (11 faults).
lassign $macro_halo halo_x halo_y
define_pdn_grid -name slices -macro -cells $block_masters -voltage_domains CORE -halo [list 0 $halo_y 0 0]
strap slices M7 $strap_m7_slices
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid slices -layers {M7 M8}

# FIFO macros stand upright, so their M4 supply bars lie across them and M5
# straps over each macro take them up to the M6 straps.
define_pdn_grid -name fifos -macro -cells $macro_masters -voltage_domains CORE -halo 0
strap fifos M5 $fifo_strap_m5
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}
