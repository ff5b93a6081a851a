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
