# ============================================================================
# partition_balance.tcl : partition clock stages on extracted wires
# ============================================================================
#
# The tree stage balances each partition's mean arrival against the top's
# registers on estimated wires. Routed, the top's own tree came out 79 ps
# faster than estimated and the partitions' delay stages did not, so in the
# fifth pass the inner lanes ended about 48 ps after the top's registers
# and the packer about 30 ps before them. On the routed database each
# partition's chain of delay stages is shortened or lengthened by the
# number of stages that its gap asks for.

source $flow_dir/common/clock_tree.tcl

# Delay stages ahead of a partition's clock pin, from the source side
proc partition_delay_chain {clock iterm group} {
    set chain {}
    set net   [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach member [$net getITerms] {
            if {[$member isOutputSignal]} {
                set driver [$member getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            break
        }
        if {[string match ${clock}_${group}_delay_* [$driver getName]]} {
            set chain [linsert $chain 0 $driver]
        } elseif {[llength $chain] > 0} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {[llength $chain] == 0} {
        error "No delay stage ahead of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
    }
    return $chain
}

# Slow-corner delay of a stage from input to output pin, in ps
proc stage_delay {inst} {
    set times {}
    foreach name {A Y} {
        set vertex [lindex [[get_pins "[$inst getName]/$name"] vertices] 0]
        set arrivals [::clock_arrival::at_vertex $vertex rise]
        set found ""
        dict for {clock corners} $arrivals {
            if {[dict exists $corners slow]} {
                set found [dict get $corners slow]
            }
        }
        if {$found eq ""} {
            error "No slow clock arrival at [$inst getName]/$name."
        }
        lappend times $found
    }
    return [expr {([lindex $times 1] - [lindex $times 0]) * 1e12}]
}

# A stage taken out: its loads move to its input net
proc remove_stage {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [$inst findITerm Y]
    set net    [$output getNet]
    foreach member [$net getITerms] {
        if {$member ne $output} {
            $member disconnect
            $member connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

proc balance_partitions_routed {clock buffer} {
    set block  [ord::get_db_block]
    set groups {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq $clock} {
                dict lappend groups [$inst getName] $iterm
            }
        }
    }
    set means [clock_arrivals $clock $groups]
    set top   [dict get $means top]
    set plans {}
    dict for {group pins} $groups {
        set gap   [expr {[dict get $means $group] - $top}]
        set chain [partition_delay_chain $clock [lindex $pins 0] $group]
        set step  [stage_delay [lindex $chain 0]]
        set count [expr {int(round(abs($gap) / $step))}]
        if {$gap > 0} {
            set count [expr {min($count, [llength $chain] - 1)}]
        }
        lappend plans $group $gap $chain $step $count
    }

    # Stages are added first, while the timer's parasitics are those read,
    # and taken out after, since a removal edits the database directly
    foreach pass {add remove} {
        foreach {group gap chain step count} $plans {
            if {($pass eq "add") != ($gap < 0) || $count == 0} {
                continue
            }
            set head [lindex $chain 0]
            if {$pass eq "remove"} {
                foreach inst [lrange $chain 0 [expr {$count - 1}]] {
                    remove_stage $inst
                }
            } else {
                lassign [$head getLocation] head_x head_y
                for {set index 0} {$index < $count} {incr index} {
                    set input [$head findITerm A]
                    set head [add_delay_stage $buffer ${clock}_${group}_delay_routed_$index [$input getNet] \
                        [list $input] [list [microns $head_x] [microns $head_y]]]
                }
            }
        }
    }
    foreach {group gap chain step count} $plans {
        utl::info FLW 148 [format "%s: mean %.1f ps against the top's %.1f ps, %d of %d stages of %.1f ps %s" \
            $group [expr {$top + $gap}] $top $count [llength $chain] $step [expr {$gap > 0 ? "removed" : "added"}]]
    }
}

# Registers clocked later where an input path misses setup
# A register whose input misses setup by more than the threshold, and
# whose outputs keep the margin after the move, gets delay stages ahead of
# its clock pin, each about one buffer's delay, up to the window after the
# mean arrival from which the port budgets count. The sixth pass's routed
# top missed setup only from col_type[1] into three reserve_tag registers,
# by up to 96 ps, on an input cone of 527 ps against a budget of 563 ps.
proc delay_capture_registers {clock threshold margin window buffer} {
    set latencies [dict get [::clock_arrival::latencies $::env(PARTITIONS)] $clock]
    set sum 0.0
    dict for {pin corners} $latencies {
        set sum [expr {$sum + [dict get $corners slow]}]
    }
    set mean [expr {$sum / [dict size $latencies] * 1e12}]
    set moves {}
    dict for {pin corners} $latencies {
        set iterm [sta::sta_to_db_pin $pin]
        set inst  [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set capture [pin_slack $inst {D}]
        if {$capture >= -$threshold} {
            continue
        }
        set launch  [pin_slack $inst {QN Q}]
        set arrival [expr {[dict get $corners slow] * 1e12}]
        set shift   [expr {min(-$capture + 5.0, $mean + $window - $arrival, $launch - $margin)}]
        lappend moves $iterm $shift $capture $launch $arrival
    }
    foreach {iterm shift capture launch arrival} $moves {
        set inst  [$iterm getInst]
        set count [expr {int(floor($shift / 20.0))}]
        lassign [$iterm getAvgXY] found x y
        for {set index 0} {$index < $count} {incr index} {
            add_delay_stage $buffer ${clock}_capture_delay_${index} [$iterm getNet] [list $iterm] \
                [list [microns $x] [microns $y]]
        }
        utl::info FLW 149 [format "%s: input slack %.1f ps, output slack %.1f ps, clock %.1f ps against a mean of %.1f ps, %d stages" \
            [$inst getName] $capture $launch $arrival $mean $count]
    }
}
