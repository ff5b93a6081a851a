# ============================================================================
# stitch.tcl : scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]

proc pin_center {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "The netlist has no port $name."
    }
    set box [$bterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The edge a pin stands on decides the direction of its chain
proc pin_edge {name} {
    lassign [pin_center $name] x y
    set die [[ord::get_db_block] getDieArea]
    set distances [dict create \
        west  [expr {$x - [microns [$die xMin]]}] east  [expr {[microns [$die xMax]] - $x}] \
        south [expr {$y - [microns [$die yMin]]}] north [expr {[microns [$die yMax]] - $y}]]
    set edge  west
    foreach side {west east south north} {
        if {[dict get $distances $side] < [dict get $distances $edge]} {
            set edge $side
        }
    }
    return $edge
}

# The buffer at a scan port. buffer_ports skips a port that drives
# nothing or that a tie cell drives, so such a port gets its buffer here,
# at the pin.
proc port_buffer {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net   [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] &&
                (($input && [$iterm isInputSignal]) || (!$input && [$iterm isOutputSignal]))} {
                return $inst
            }
        }
    }
    set name   [string map {[ _ ] {}} $port]_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] $name]
    lassign [pin_center $port] x y
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block ${name}_pin]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_core]
    }
    $bterm disconnect
    $bterm connect $pin_net
    if {$input} {
        [input_iterm $buffer] connect $pin_net
        [output_iterm $buffer] connect $net
    } else {
        [output_iterm $buffer] connect $pin_net
        [input_iterm $buffer] connect $net
    }
    return $buffer
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Flops by clock
# Each chain holds flops of one clock only.
set chains {}
foreach spec $::env(SCAN_CHAINS) {
    lassign [split $spec :] chain clock
    dict lappend chains $clock $chain
}
set stitched {}
dict for {clock chain_list} $chains {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    if {[llength $flops] == 0} {
        error "No scan flop is clocked by $clock."
    }

    # Chains run away from the edge of their scan_in pins. The flops are cut
    # into bands along that edge, one band a chain, in the order of the pins.
    set edge [pin_edge scan_in\[[lindex $chain_list 0]\]]
    set along  [expr {$edge in {north south} ? 1 : 0}]
    set across [expr {1 - $along}]
    set keyed {}
    foreach flop $flops {
        lappend keyed [list [lindex [inst_center $flop] $across] $flop]
    }
    set keyed [lsort -real -index 0 $keyed]
    set pins {}
    foreach chain $chain_list {
        lappend pins [list [lindex [pin_center scan_in\[$chain\]] $across] $chain]
    }
    set ordered_chains {}
    foreach pin [lsort -real -index 0 $pins] {
        lappend ordered_chains [lindex $pin 1]
    }
    set count [llength $ordered_chains]
    set total [llength $keyed]

    for {set band 0} {$band < $count} {incr band} {
        set chain   [lindex $ordered_chains $band]
        set members [lrange $keyed [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]

        # Bins of 10 um from the scan_in edge, alternating direction
        set bin 10.0
        lassign [pin_center scan_in\[$chain\]] start_x start_y
        set start [expr {$along ? $start_y : $start_x}]
        set binned {}
        foreach member $members {
            set flop [lindex $member 1]
            set center [inst_center $flop]
            set bin_index [expr {int(abs([lindex $center $along] - $start) / $bin)}]
            set cross [lindex $center $across]
            if {$bin_index % 2} {
                set cross [expr {-$cross}]
            }
            lappend binned [list $bin_index $cross $flop]
        }
        set order {}
        foreach item [lsort -integer -index 0 [lsort -real -index 1 $binned]] {
            lappend order [lindex $item 2]
        }

        # A chain must not end on a synchronizer's first stage
        set last [expr {[llength $order] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            if {![string match $::env(SCAN_SYNC_FIRST) [[lindex $order $index] getName]]} {
                break
            }
        }
        if {$index < 0} {
            error "Chain $chain holds only synchronizer first stages."
        }
        if {$index != $last} {
            set swap  [lindex $order $index]
            set order [lreplace $order $index $index [lindex $order $last]]
            set order [lreplace $order $last $last $swap]
        }

        # Connections
        # The chain runs from the scan_in buffer's output to the scan_out
        # buffer's input, QN to SI, so it shifts inverted data. The tie cell
        # that held scan_out low goes.
        set buffer [port_buffer scan_in\[$chain\]]
        set net    [[output_iterm $buffer] getNet]
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
        }
        set buffer  [port_buffer scan_out\[$chain\]]
        set input   [input_iterm $buffer]
        set old_net [$input getNet]
        $input disconnect
        $input connect $net
        if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
            odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
            odb::dbNet_destroy $old_net
        }
        dict set stitched $chain [list $clock $order]
    }
}

# Supplies of the new port buffers
global_connect

# Chain report for the shift simulation
file mkdir $level_dir/reports
set handle [open $level_dir/reports/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $stitched]] {
    lassign [dict get $stitched $chain] clock order
    set names {}
    foreach flop $order {
        lappend names [$flop getName]
    }
    puts $handle "chain $chain clock $clock length [llength $order]"
    puts $handle "  [join $names "\n  "]"
    utl::info FLW 111 "Scan chain $chain on $clock: [llength $order] flops, [lindex $names 0] to [lindex $names end]"
}
close $handle
