# ============================================================================
# scan_swap.tcl    Flip-flops to scan flip-flops
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage 5_grid

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan flop has two more pins than the plain one, so each flop is made
# anew under its own name and takes over the plain flop's nets.
set flops {}
set refused {}
set exempt [expr {[info exists scan_exempt_flops] ? $scan_exempt_flops : {}}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp $scan_flop_pattern $master]} {
        lappend flops $inst
    } elseif {[string match DFF* $master]} {
        set kept_off 0
        foreach pattern $exempt {
            if {[string match $pattern $name]} {
                set kept_off 1
            }
        }
        if {!$kept_off} {
            lappend refused "$name ($master)"
        }
    }
}
if {[llength $refused]} {
    puts "scan swap: no scan twin for [join [lrange $refused 0 19] {, }]"
    error "scan swap: [llength $refused] flip-flops have no scan twin"
}

foreach inst $flops {
    set name   [$inst getName]
    set master [$db findMaster [regsub $scan_flop_pattern [[$inst getMaster] getName] $scan_flop_template]]
    if {$master eq "NULL"} {
        error "scan swap: no scan master for [[$inst getMaster] getName]"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $inst rename "${name}_unscanned"
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
}
global_connect
check_supplies

# Placement repairs leave the enable net and the scan port nets alone,
# because the stitch stage builds the enable tree from the placed loads and
# finds the block chains on the scan port nets.
$enable_net setDoNotTouch 1
foreach bterm [$block getBTerms] {
    if {[regexp "^($scan_in_port|$scan_out_port)\\\[" [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        [$bterm getNet] setDoNotTouch 1
    }
}

puts "scan swap: [llength $flops] flip-flops swapped"

save_stage 6_scan_swap
