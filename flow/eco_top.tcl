# ============================================================================
# eco_top.tcl    Source identifier ECO on the routed top
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners_top.tcl
source $::env(FLOW_DIR)/kiskadee_psb_eco.cfg.tcl
set ::clock_tree_built 1

set reports $level_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Release database
# ----------------------------------------------------------------------------

read_db $::env(ECO_START_DB)
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
    }
}
read_stage_parasitics $::env(ECO_START_SPEF)
apply_routing_layers
report_stage_timing eco_start

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Layout names escape the brackets of bus bits
proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the release layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists already"
    }
    return $net
}

proc new_inst {master name x y} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell [layout_name $name]]
    if {$inst eq "NULL"} {
        error "eco: instance $name exists already"
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $inst
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
    lappend ::eco_nets $net
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Cells and nets that the ECO adds or reconnects
set eco_cells {}
set eco_nets  {}

# Wires of every net that the ECO touches are rebuilt by the incremental
# global route and the detailed router.
global_route -start_incremental

# ----------------------------------------------------------------------------
# Source identifier registers
# ----------------------------------------------------------------------------

# The registers and their fan-in cones, as synthesis built them from the
# patched RTL, come from the patch file. Their leaves are outputs of
# registers that the release layout has under the same names.
source $::env(ECO_PATCH)

set registers [lmap register $eco_patch_registers {lindex $register 0}]
set anchors {}
foreach gate $eco_patch_gates {
    foreach {pin leaf} [lindex $gate 4] {
        lassign $leaf kind name
        if {$kind eq "instance" && $name ni $registers} {
            lappend anchors [find_inst $name]
        }
    }
}
lassign [centre [lsort -unique $anchors]] cone_x cone_y

# The flow keeps only scan flops, so each register becomes the scan twin of
# the cell that synthesis chose.
set scan_master(DFFHQNx1_ASAP7_75t_L) SDFHx1_ASAP7_75t_L
foreach register $eco_patch_registers {
    lassign $register name master
    set inst [new_inst $scan_master($master) $name $cone_x $cone_y]
    connect $inst QN [new_net "[layout_name $name]_QN"]
}

# A cone gate whose inputs are all release nets, and which the release
# already has (the reset term, for one), is not copied: its output is taken
# from the release. Release nets are taken from the copy in their buffer
# tree nearest the cone, so that the ECO adds no wire to the nets of the
# release's critical paths, such as the reset synchronizers' outputs into
# upd_ready (49 ps of setup lost at SS in a trial that took the flop
# outputs themselves).
proc cell_kind {master} {
    if {![regexp {^([A-Z0-9]+?)x(p|[0-9])} $master -> kind]} {
        return $master
    }
    return $kind
}

proc driver_inst {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

proc net_root {net} {
    while {1} {
        set inst [driver_inst $net]
        if {$inst eq "NULL" || [cell_kind [[$inst getMaster] getName]] ne "BUF"} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc tree_nets {net} {
    set nets [list $net]
    for {set at 0} {$at < [llength $nets]} {incr at} {
        foreach iterm [[lindex $nets $at] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[cell_kind [[$inst getMaster] getName]] ne "BUF"} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && $output ni $nets} {
                lappend nets $output
            }
        }
    }
    return $nets
}

proc nearest_copy {net x y} {
    set best $net
    set distance ""
    foreach copy [tree_nets $net] {
        set inst [driver_inst $copy]
        if {$inst eq "NULL"} continue
        lassign [$inst getLocation] cx cy
        set gap [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance eq "" || $gap < $distance} {
            set best $copy
            set distance $gap
        }
    }
    return $best
}

set symmetric {AND2 AND3 AND4 AND5 OR2 OR3 OR4 OR5 NAND2 NAND3 NAND4 NOR2 NOR3 NOR4 XOR2 XNOR2}

proc release_gate {kind inputs} {
    set roots [dict create]
    dict for {pin net} $inputs {
        dict set roots $pin [net_root $net]
    }
    set first [lindex [dict values $roots] 0]
    foreach net [tree_nets $first] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $::new_cells [$inst getName]]} continue
            if {[cell_kind [[$inst getMaster] getName]] ne $kind} continue
            set found [dict create]
            foreach other [$inst getITerms] {
                if {![$other isInputSignal] || [$other getNet] eq "NULL"} continue
                dict set found [[$other getMTerm] getName] [net_root [$other getNet]]
            }
            if {[dict size $found] != [dict size $roots]} continue
            if {$kind in $::symmetric} {
                set same [expr {[lsort [dict values $found]] eq [lsort [dict values $roots]]}]
            } else {
                set same [expr {$found eq $roots}]
            }
            if {$same} {
                return $inst
            }
        }
    }
    return NULL
}

set patch_nets [dict create]
set new_nets   [dict create]
set new_cells  [dict create]
set reused 0

proc leaf_net {leaf} {
    lassign $leaf kind name pin
    switch $kind {
        net {
            return [dict get $::patch_nets $name]
        }
        instance {
            set net [pin_net [find_inst $name] $pin]
            if {$net eq "NULL"} {
                error "eco: leaf $name/$pin drives no net"
            }
            return $net
        }
    }
    error "eco: leaf $leaf is neither a register output nor a gate of the cone"
}

proc input_net {leaf} {
    set net [leaf_net $leaf]
    if {[dict exists $::new_nets [$net getName]]} {
        return $net
    }
    return [nearest_copy $net $::cone_x $::cone_y]
}

foreach register $registers {
    dict set new_cells [layout_name $register] 1
    dict set new_nets "[layout_name $register]_QN" 1
}
foreach gate $eco_patch_gates {
    lassign $gate name master output net inputs
    set resolved [dict create]
    set all_release 1
    foreach {pin leaf} $inputs {
        set input [leaf_net $leaf]
        dict set resolved $pin $input
        if {[dict exists $new_nets [$input getName]]} {
            set all_release 0
        }
    }
    if {$all_release} {
        set match [release_gate [cell_kind $master] $resolved]
        if {$match ne "NULL"} {
            set output_net [[$match findITerm $output] getNet]
            dict set patch_nets $net [nearest_copy $output_net $cone_x $cone_y]
            puts "eco: cone gate $name ($master) is the release's [$match getName]"
            incr reused
            continue
        }
    }
    set output_net [new_net $net]
    dict set new_nets [$output_net getName] 1
    dict set patch_nets $net $output_net
    set inst [new_inst $master $name $cone_x $cone_y]
    dict set new_cells [$inst getName] 1
    connect $inst $output $output_net
    foreach {pin leaf} $inputs {
        connect $inst $pin [input_net $leaf]
    }
}
foreach register $eco_patch_registers {
    lassign $register name master leaf
    connect [find_inst $name] D [input_net $leaf]
}
puts "eco: $reused cone gates taken from the release"
puts "eco: [llength $registers] registers and [llength $eco_patch_gates] cone gates from $::env(ECO_PATCH)"

# ----------------------------------------------------------------------------
# Clock and scan of the new registers
# ----------------------------------------------------------------------------

# The new registers share the ungated clock leaf and the scan enable of the
# parser's state register, and follow it on its chain.
set neighbour  [find_inst $eco_chain_after]
set clock_net  [pin_net $neighbour CLK]
set enable_net [pin_net $neighbour SE]
foreach name $registers {
    set inst [find_inst $name]
    connect $inst CLK $clock_net
    connect $inst SE $enable_net
}

# The chain's next flop reads the neighbour's output at its SI pin, directly
# or through buffers and hold cells, which then feed the first new register
# instead.
set next [find_inst $eco_chain_before]
set chain_net [pin_net $next SI]
set driver [$chain_net getFirstOutput]
set source_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
while {$source_inst ne "NULL" && $source_inst ne $neighbour
        && [regexp {^(BUF|HB)[0-9x]} [[$source_inst getMaster] getName]]} {
    set driver [[[$source_inst findITerm A] getNet] getFirstOutput]
    set source_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}
if {$source_inst ne $neighbour} {
    error "eco: the SI pin of $eco_chain_before is not fed from $eco_chain_after"
}
[$next findITerm SI] disconnect
set previous $chain_net
foreach name $registers {
    set inst [find_inst $name]
    connect $inst SI $previous
    set previous [pin_net $inst QN]
}
connect $next SI $previous
puts "eco: [llength $registers] registers on the chain between $eco_chain_after and $eco_chain_before"

# ----------------------------------------------------------------------------
# Drain header bits
# ----------------------------------------------------------------------------

# The drain output register's group 0 loads a header word where no slice
# row is selected. Its bits [14:8] loaded 0 there, so each now takes the OR
# of its release input and the source identifier bit under the header
# select. Both selects are read from their registers' inverted outputs.
set read_select   [find_inst {u_spine.g_near[0].select_read$_DFF_P_}]
set header_select [find_inst {u_spine.g_near[0].select_header$_DFF_P_}]
set header_regs {}
for {set bit 8} {$bit <= 14} {incr bit} {
    lappend header_regs [find_inst "u_spine.g_near\[0\].data\[$bit\]\$_DFF_P_"]
}
lassign [centre $header_regs] header_x header_y

set read_true [new_net eco_header_read]
set not_header [new_net eco_header_not_selected]
set inst [new_inst INVx1_ASAP7_75t_L eco_header_read_inv $header_x $header_y]
connect $inst A [pin_net $read_select QN]
connect $inst Y $read_true
set inst [new_inst OR2x2_ASAP7_75t_L eco_header_select $header_x $header_y]
connect $inst A [pin_net $header_select QN]
connect $inst B $read_true
connect $inst Y $not_header

for {set bit 8} {$bit <= 14} {incr bit} {
    set register [lindex $header_regs [expr {$bit - 8}]]
    set source [find_inst [lindex $registers [expr {$bit - 8}]]]
    set release_net [pin_net $register D]
    set term [new_net eco_header_term_${bit}_net]
    set loaded [new_net eco_header_d_$bit]
    set inst [new_inst NOR2x1_ASAP7_75t_L eco_header_term_$bit $header_x $header_y]
    connect $inst A $not_header
    connect $inst B [pin_net $source QN]
    connect $inst Y $term
    [$register findITerm D] disconnect
    set inst [new_inst OR2x2_ASAP7_75t_L eco_header_or_$bit $header_x $header_y]
    connect $inst A $release_net
    connect $inst B $term
    connect $inst Y $loaded
    connect $register D $loaded
}

# ----------------------------------------------------------------------------
# Placement in the fillers' sites
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/eco_place.tcl
eco_place $eco_cells

# ----------------------------------------------------------------------------
# Route of the touched nets
# ----------------------------------------------------------------------------

eco_route $eco_cells $eco_nets eco
save_stage 12_eco_top

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/12_eco_top.spef
read_stage_parasitics $level_dir/12_eco_top.spef
report_stage_timing 12_eco_top
