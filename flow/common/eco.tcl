# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================
#
# The routed database is timed on its own extracted wires, one SPEF read
# for each corner. Hold is repaired with the routed wires in
# place: the global router starts from the guides kept in the database,
# the new and resized cells are legalized with every other cell locked,
# and the nets whose pins changed or moved get new guides. Detailed route
# then routes every signal net again on the guides.

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/route_procs.tcl
source $flow_dir/common/vt_swap.tcl
load_stage 5_2_route
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/5_2_route.spef
}
report_timing_stage 5_3_eco_before

set block [ord::get_db_block]

# Cells and their places before the repair
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} {
            continue
        }
        dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Net pins of a cell, for the nets to route again
proc cell_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

remove_fillers
global_route -start_incremental
set before [cell_places $block]
set nets_before {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        dict set nets_before [$inst getName] [lmap net [cell_nets $inst] {$net getName}]
    }
}

# Partitions against the top's registers on the extracted wires
if {[llength $::env(PARTITIONS)] > 0 && $::env(ECO_PARTITION_BALANCE)} {
    source $flow_dir/common/partition_balance.tcl
    if {$::env(ECO_LATE_CAPTURE) ne ""} {
        lassign $::env(ECO_LATE_CAPTURE) threshold margin window
        delay_capture_registers core_clk $threshold $margin $window $::env(CTS_BUFFER)
    }
    balance_partitions_routed core_clk $::env(CTS_BUFFER)
    report_timing_stage 5_3_eco_balance
}

# Repairs
# Slew and capacitance on the extracted wires, then hold with the margin of
# the tree stage; each repair times its own new wires on estimates. The
# top repairs hold alone: the buffers of the electrical repair on its
# table data wires, which cross the west strip where no row stands, were
# routed on M3 and took 481 ps in one stage (setup -353.8 ps). Setup repair
# stopped the tool on the routed top (signal 11), with buffering and
# without it, so setup is repaired by threshold voltage alone.
# The electrical repair buffers a net over the fanout limit with the
# smallest buffer, and nothing after it sizes buffers for setup: on the
# eighth pass's routed packer a BUFx2 took 32 loads of the str_ready
# fan-out (176.9 ps of slew, setup -59.1 ps after the stage against
# -28.2 ps before it). Each buffer that the repair adds with more than 4
# loads therefore takes the BUFx12f of its threshold voltage.
if {$::env(ECO_ELECTRICAL)} {
    repair_electrical
    set sized 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[dict exists $before [$inst getName]] || ![regexp {^BUFx[0-9a-z]+(_ASAP7_75t_\w+)$} $name -> suffix]} {
            continue
        }
        set loads 0
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads > 4 && $name ne "BUFx12f$suffix"} {
            replace_cell [$inst getName] [lindex [get_lib_cells */BUFx12f$suffix] 0]
            incr sized
        }
    }
    utl::info FLW 161 "$sized buffers of the electrical repair with more than 4 loads sized to BUFx12f."
    report_timing_stage 5_3_eco_electrical
}
# Setup by threshold voltage on the extracted wires (vt_swap.tcl): cells
# on paths within the margin of a setup miss take their SLVT twins, which
# keep outline and pins. On the fifth pass's routed lane, 58 swaps took
# setup at SS from -10.2 ps to +1.9 ps with hold unchanged.
swap_vt_by_slack $::env(ECO_SETUP_MARGIN) $::env(HOLD_MARGIN) 4
report_timing_stage 5_3_eco_vt
# Hold with the level's ECO hold margin. Every signal wire is routed again
# below, so the figure after the repair (5_3_eco_hold, on estimates for
# the new wires) and the one after routing differ.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization 75 -max_buffer_percent 10
report_timing_stage 5_3_eco_hold

# Legalization of the new and changed cells only
set after [cell_places $block]
set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $after $name]} {
        continue
    }
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex [dict get $after $name] 0]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again: every net of a new, resized or moved cell, and
# every net whose pins are no longer those it had
set after [cell_places $block]
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $after $name]} {
        continue
    }
    set moved [expr {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]}]
    set nets  [cell_nets $inst]
    if {!$moved && [dict exists $nets_before $name]
        && [lmap net $nets {$net getName}] eq [dict get $nets_before $name]} {
        continue
    }
    foreach net $nets {
        dict set touched [$net getName] $net
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        foreach net_name [dict get $nets_before $name] {
            set net [$block findNet $net_name]
            if {$net ne "NULL"} {
                dict set touched $net_name $net
            }
        }
    }
}
set removed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
utl::info FLW 127 "ECO: [llength $changed] cells new or resized, [dict size $touched] nets to route again, $removed wires removed."

# Routing
# The touched nets get new guides. Every other signal wire is removed too
# and routed again on its kept guides, because with the old wires in place
# detailed route on the top stopped at a pin without an access point
# (DRT-1231, u_distributor.beat_data[17]_reg/SE) on a net not touched.
if {[info exists ::env(CRITICAL_NETS)] && $::env(CRITICAL_NETS) ne ""} {
    global_route -end_incremental -resistance_aware
} else {
    global_route -end_incremental
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect
route_in_detail 5_3_eco
