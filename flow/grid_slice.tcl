# ============================================================================
# grid_slice.tcl    Slice grid, rails to M6 straps
# ============================================================================

# ----------------------------------------------------------------------------
# Straps in the kept positions
# ----------------------------------------------------------------------------

# Without these the rails east of the last core strap run 5 um to bank 1's
# halo, where the macros' clock buffers sit. pdngen takes the wires as part
# of the core grid and drops vias to the rails and the M6 straps.
#
# The straps run on from the lanes to the core's south edge, because the
# port buffers and input registers of the spine-facing strip draw twice the
# lanes' power density. There they take M5 tracks outside the kept positions.
#
# The unrepaired build leaves the kept positions empty.
if {$ir_repair ni {0 1}} {
    error "grid: IR_REPAIR is $ir_repair, where 0 or 1 is expected"
}
if {$ir_repair} {
    set core_south [[$block getCoreArea] yMin]
    set kept_layer [[ord::get_db_tech] findLayer $reserve_layer]
    set kept_width [dict get $strap_m5 width]
    set kept_step  [expr {$kept_width + [dict get $strap_m5 spacing]}]
    set kept_wires {}
    foreach name {VSS VDD} {
        set net [$block findNet $name]
        $net setSpecial
        lappend kept_wires [odb::dbSWire_create $net ROUTED]
    }

    set plan [open $level_dir/reserve.plan.tcl]
    foreach line [split [read $plan] \n] {
        if {![regexp {^keep_strap_position \S+ (\S+) \S+ \S+ (\S+)} $line -> x1 y2]} continue
        set left [expr {$x1 + $reserve_margin}]
        foreach wire $kept_wires {
            odb::dbSBox_create $wire $kept_layer [expr {round($left * $dbu)}] $core_south \
                [expr {round(($left + $kept_width) * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
            set left [expr {$left + $kept_step}]
        }
    }
    close $plan
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $strap_m5
strap core M6 $strap_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Macro supply pins are M4 bars across the macro, so M5 straps over each
# macro take them up to the M6 straps. The macro grid has no halo, or the
# rails in the rows beside a macro lose their straps.
define_pdn_grid -name memory -macro -cells $macro_masters -voltage_domains CORE -halo 0
strap memory M5 $macro_strap_m5
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
