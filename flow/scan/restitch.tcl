# ============================================================================
# restitch.tcl : scan chains reordered by clock leaf
# ============================================================================

# Scan loads of a net: an SI pin, a partition's scan_in pin or a scan_out
# port, reached directly or through buffers and inverters. Each load comes
# with the pin or port on the net itself, which leads to it.
proc scan_loads_of {net {depth 0}} {
    if {$depth > 32} {
        error "Scan path deeper than 32 repeaters at net [$net getName]."
    }
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend loads [list port $bterm $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {[string match scan_in* $pin]} {
                lappend loads [list block $iterm $iterm]
            }
        } elseif {[string match SDFH* [$master getName]]} {
            if {$pin eq "SI"} {
                lappend loads [list flop $inst $iterm]
            }
        } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach load [scan_loads_of [$output getNet] [expr {$depth + 1}]] {
                        lappend loads [list [lindex $load 0] [lindex $load 1] $iterm]
                    }
                }
            }
        }
    }
    return $loads
}

# Elements of one chain from its scan_in port, as {kind object head}
# lists, where head is the pin or port on the previous element's net
proc trace_scan_chain {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "The netlist has no port $port."
    }
    set net      [$bterm getNet]
    set elements {}
    set seen     {}
    while {1} {
        set loads [scan_loads_of $net]
        if {[llength $loads] != 1} {
            error "$port: [llength $loads] scan loads on net [$net getName]."
        }
        set load [lindex $loads 0]
        if {[dict exists $seen [lindex $load 1]]} {
            error "$port: the chain returns to an element after [llength $elements] elements."
        }
        dict set seen [lindex $load 1] 1
        lappend elements [linsert $load end $net]
        lassign $load kind object
        switch $kind {
            port  { return $elements }
            flop  { set net [[$object findITerm QN] getNet] }
            block {
                set pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
                set net [[[$object getInst] findITerm $pin] getNet]
            }
        }
        if {$net eq "NULL"} {
            error "$port: the chain is open after [llength $elements] elements."
        }
    }
}

proc pin_location {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$object getAvgXY] found x y
    return [list $x $y]
}

# Location of the driver of a net, pin or port
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_location $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        return [pin_location $bterm]
    }
    error "Net [$net getName] has no driver."
}

# Mean fast-corner clock arrival of each leaf net, in ps
proc leaf_arrivals {} {
    set block    [ord::get_db_block]
    set times    {}
    set arrivals {}
    dict for {clock pins} [::clock_arrival::latencies $::env(PARTITIONS)] {
        dict for {pin corners} $pins {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || ![dict exists $corners fast]} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict lappend times [$net getId] [expr {[dict get $corners fast] * 1e12}]
            }
        }
    }
    dict for {leaf values} $times {
        dict set arrivals $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $arrivals
}

# Flops of one segment in leaf order
# The chain visits the leaves from the latest clock arrival to the
# earliest, so that a hop between leaves launches from a later clock than
# it captures on and needs no hold buffer for the skew. The next leaf is
# the nearest of those within the window of the latest one left, and the
# flops of a leaf follow each other by nearest neighbour.
proc leaf_order {flops start arrivals {window 8.0}} {
    set leaves {}
    foreach flop $flops {
        set iterm [$flop findITerm CLK]
        set leaf  [[$iterm getNet] getId]
        if {![dict exists $arrivals $leaf]} {
            error "Clock leaf of [$flop getName] has no propagated arrival."
        }
        lassign [$iterm getAvgXY] found x y
        dict lappend leaves $leaf [list $flop $x $y]
    }
    lassign $start x y
    set order {}
    while {[dict size $leaves] > 0} {
        set latest -1e30
        foreach leaf [dict keys $leaves] {
            set latest [expr {max($latest, [dict get $arrivals $leaf])}]
        }
        set best_leaf ""
        set best 1e30
        dict for {leaf members} $leaves {
            if {[dict get $arrivals $leaf] < $latest - $window} {
                continue
            }
            foreach member $members {
                set span [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
                if {$span < $best} {
                    set best $span
                    set best_leaf $leaf
                }
            }
        }
        set members [dict get $leaves $best_leaf]
        dict unset leaves $best_leaf
        while {[llength $members] > 0} {
            set best_index 0
            set best 1e30
            set index 0
            foreach member $members {
                set span [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
                if {$span < $best} {
                    set best $span
                    set best_index $index
                }
                incr index
            }
            lassign [lindex $members $best_index] flop x y
            lappend order $flop
            set members [lreplace $members $best_index $best_index]
        }
    }
    return $order
}

# Repeaters left without a load, back along the old scan path
proc unloaded_repeaters {net dead} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $dead [[$iterm getInst] getName]]} {
                return $dead
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            return $dead
        }
        dict set dead [$driver getName] 1
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return $dead
}

# Pin of a chain's exit element that the reorder may move
# A repeater on the old path may also feed functional logic, as the
# feedback of a held output register does, so the reorder moves the
# partition's own scan input pin, the input of the port's own buffer or
# the port itself, never a repeater on the way.
proc exit_pin {kind object} {
    if {$kind eq "block"} {
        return $object
    }
    set net [$object getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1
            && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    return $object
}

# Driver of every functional input pin, for the check after the reorder
proc functional_drivers {} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ([$master isBlock] && [string match scan_in* $pin])} {
                continue
            }
            set driver ""
            foreach member [[$iterm getNet] getITerms] {
                if {[$member isOutputSignal]} {
                    set driver "[[$member getInst] getName]/[[$member getMTerm] getName]"
                }
            }
            foreach bterm [[$iterm getNet] getBTerms] {
                set driver "port [$bterm getName]"
            }
            dict set drivers "[$inst getName]/$pin" $driver
        }
    }
    return $drivers
}

# Fixed elements, own flops and changes of clock leaf of a traced chain
proc chain_summary {elements} {
    set fixed    {}
    set flops    {}
    set changes  0
    set previous ""
    foreach element $elements {
        lassign $element kind object
        switch $kind {
            port  { lappend fixed "port [$object getName]" }
            block { lappend fixed "block [[$object getInst] getName]/[[$object getMTerm] getName]" }
            flop  {
                lappend flops [$object getName]
                set leaf [[$object findITerm CLK] getNet]
                if {$previous ne "" && $leaf ne $previous} {
                    incr changes
                }
                set previous $leaf
                continue
            }
        }
        set previous ""
    }
    return [list $fixed [lsort $flops] $changes]
}

# A register that the launch step clocked one stage early
proc launch_moved {name} {
    return [expr {[info exists ::launch_moved] && [dict exists $::launch_moved $name]}]
}

# A net that an input port drives, directly or through repeaters
proc driven_by_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return 0
        }
        set net $next
    }
    return 0
}

# Every chain of the level reordered after the clock tree
# A chain keeps its ports, flops and partitions' chains and the order of
# its partitions. Only the level's own flops between two of those fixed
# points are reordered.
proc restitch_scan_chains {report} {
    set block  [ord::get_db_block]
    set ports  {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
            lappend ports $chain
        }
    }
    if {[llength $ports] == 0} {
        error "The level has no scan_in port."
    }
    file mkdir [file dirname $report]
    set arrivals [leaf_arrivals]
    set before   [functional_drivers]
    set handle   [open $report w]
    set dead     {}
    set moved    {}
    foreach chain [lsort -integer $ports] {
        set elements [trace_scan_chain scan_in\[$chain\]]
        lassign [chain_summary $elements] fixed_before flops_before changes_before

        # Segments between fixed elements
        set segments {}
        set flops    {}
        set source   ""
        foreach element $elements {
            lassign $element kind object head net
            if {$kind eq "flop"} {
                if {[llength $flops] == 0} {
                    set source [[$object findITerm SI] getNet]
                }
                lappend flops $object
                continue
            }
            if {[llength $flops] > 0} {
                lappend segments [list $source $flops $object $net $kind]
            }
            set flops {}
        }

        # Reorder and connect each segment
        set names {}
        foreach segment $segments {
            lassign $segment source flops exit_object exit_net exit_kind
            set order [leaf_order $flops [driver_location $source] $arrivals]

            # A chain must not end on a synchronizer's first stage, nor
            # start or end on a register that the launch step clocked early,
            # since the flops at a chain's ports are port registers.
            if {$exit_kind eq "port"} {
                set last [expr {[llength $order] - 1}]
                for {set index $last} {$index >= 0} {incr index -1} {
                    set name [[lindex $order $index] getName]
                    if {![string match $::env(SCAN_SYNC_FIRST) $name] && ![launch_moved $name]} {
                        break
                    }
                }
                if {$index < 0} {
                    error "Chain $chain ends in synchronizer first stages or moved launch registers only."
                }
                set swap  [lindex $order $index]
                set order [lreplace $order $index $index [lindex $order $last]]
                set order [lreplace $order $last $last $swap]
            }
            if {[driven_by_port $source]} {
                for {set index 0} {$index < [llength $order]} {incr index} {
                    if {![launch_moved [[lindex $order $index] getName]]} {
                        break
                    }
                }
                if {$index == [llength $order]} {
                    error "Chain $chain starts in moved launch registers only."
                }
                set swap  [lindex $order $index]
                set order [lreplace $order $index $index [lindex $order 0]]
                set order [lreplace $order 0 0 $swap]
            }

            set old_nets {}
            set net $source
            foreach flop $order {
                set si [$flop findITerm SI]
                if {[$si getNet] ne $net} {
                    lappend old_nets [$si getNet]
                    $si disconnect
                    $si connect $net
                }
                set net [[$flop findITerm QN] getNet]
                lappend names [$flop getName]
            }
            set exit_pin [exit_pin $exit_kind $exit_object]
            if {[$exit_pin getNet] ne $net} {
                if {![string match *dbBTerm* $exit_pin]} {
                    dict set moved "[[$exit_pin getInst] getName]/[[$exit_pin getMTerm] getName]" 1
                }
                lappend old_nets [$exit_pin getNet]
                $exit_pin disconnect
                $exit_pin connect $net
            }
            foreach old_net $old_nets {
                set dead [unloaded_repeaters $old_net $dead]
            }
        }

        # The chain is traced again and must hold the same ends, partitions
        # and flops, so a broken connection stops the stage.
        lassign [chain_summary [trace_scan_chain scan_in\[$chain\]]] fixed_after flops_after changes_after
        if {$fixed_after ne $fixed_before} {
            error "Chain $chain runs through {[join $fixed_after {, }]} after reordering, not {[join $fixed_before {, }]}."
        }
        if {$flops_after ne $flops_before} {
            error "Chain $chain holds [llength $flops_after] own flops after reordering, not the [llength $flops_before] it held."
        }
        puts $handle "chain $chain length [llength $flops_after] leaf_changes_before $changes_before leaf_changes_after $changes_after"
        puts $handle "  [join $names "\n  "]"
        utl::info FLW 130 "Scan chain $chain: [llength $flops_after] own flops in [llength $segments] segments, clock leaf changes $changes_before before and $changes_after after"
    }
    close $handle

    # Unloaded repeaters go through the resizer's own removal, because a
    # cell deleted by the database or the timer leaves the resizer a stale
    # driver and repair_design then stops with a segmentation fault. The
    # removal needs the parasitics of the new connections first (EST-0104).
    if {[dict size $dead] > 0} {
        estimate_parasitics -placement
        remove_buffers {*}[lmap name [dict keys $dead] {sta::find_instance $name}]
    }
    set left {}
    foreach name [dict keys $dead] {
        if {[$block findInst $name] ne "NULL"} {
            lappend left $name
        }
    }
    if {[llength $left] > 0} {
        error "[llength $left] repeaters without a load were not removed, [lindex $left 0] among them."
    }
    utl::info FLW 132 "[dict size $dead] repeaters of the old scan paths removed."

    # Every functional pin keeps its driver, the moved port buffers' inputs
    # and the removed repeaters aside
    set changed {}
    dict for {pin driver} [functional_drivers] {
        if {[dict exists $before $pin] && [dict get $before $pin] ne $driver
            && ![dict exists $moved $pin]} {
            lappend changed "$pin from [dict get $before $pin] to $driver"
        }
    }
    if {[llength $changed] > 0} {
        error "The reorder changed [llength $changed] functional connections, [lindex $changed 0] among them."
    }
    utl::info FLW 134 "Scan reorder: every functional pin keeps its driver."
}
