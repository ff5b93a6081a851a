# ============================================================================
# clock_tree.tcl : clock gate copies and partition clock balance
# ============================================================================

# Registers of a gated net split into groups of at most a given size, by
# halving the group's box along its longer side
proc clock_gate_groups {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        lappend points [list $iterm $x $y]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index  [expr {$width >= $height ? 1 : 2}]
    set sorted {}
    foreach point [lsort -integer -index $index $points] {
        lappend sorted [lindex $point 0]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [clock_gate_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [clock_gate_groups [lrange $sorted $half end] $limit]]
}

# Copies of every clock gate that drives more than a number of registers
# Each copy shares the gate's clock, enable and test enable, and drives one
# group of registers from the group's centre, so that the gate's clock
# pin is reached at nearly the arrival of its registers. One gate for many
# registers sits a few tree levels above them, and its enable check then
# loses those levels.
proc copy_clock_gates {limit} {
    set block  [ord::get_db_block]
    set copies 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] <= $limit} {
            continue
        }
        set groups [clock_gate_groups $sinks $limit]
        set number 0
        foreach group $groups {
            if {$number == 0} {
                set gate $inst
                set net  $gated
            } else {
                set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$number"]
                set net  [odb::dbNet_create $block "[$gated getName]_copy$number"]
                foreach pin {CLK ENA SE} {
                    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                [$gate findITerm GCLK] connect $net
                incr copies
            }
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                if {$number > 0} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            set count [llength $group]
            $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $gate setPlacementStatus PLACED
            incr number
        }
        utl::info FLW 117 "[$inst getName]: [llength $sinks] registers in [llength $groups] groups"
    }
    utl::info FLW 118 "$copies clock gate copies added."
}

# Insertion delay of a partition's registers behind its clock pin
# The midpoint of the slow timing view's shortest and longest clock tree
# path, rising, in seconds.
proc partition_insertion {part} {
    set file $::env(BUILD)/$part/abstract/${part}_slow.lib
    set handle [open $file]
    set text [read $handle]
    close $handle
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
            error "$file gives no $kind"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2 * 1e-12}]
}

# Mean slow-corner arrival at the partitions' clock pins, with their own
# insertion added, and at the other register clock pins
proc clock_arrivals {clock} {
    set latencies [::clock_arrival::latencies {}]
    if {![dict exists $latencies $clock]} {
        error "$clock reaches no register with a propagated arrival"
    }
    set parts   {}
    set others  {}
    dict for {pin corners} [dict get $latencies $clock] {
        set master [[$pin instance] cell]
        set time   [dict get $corners slow]
        if {[$master name] in $::env(PARTITIONS)} {
            lappend parts [expr {$time + [partition_insertion [$master name]]}]
        } else {
            lappend others $time
        }
    }
    if {[llength $parts] == 0 || [llength $others] == 0} {
        error "$clock reaches no partition or no register of the top"
    }
    return [list [expr {[tcl::mathop::+ {*}$parts] / [llength $parts]}] \
                 [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]]
}

# One buffer between a net and some of its loads, at a location in um
# The buffer is found again as the driver of its first load.
proc add_delay_stage {buffer name net loads location} {
    set pins {}
    foreach iterm $loads {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $pins \
        -location $location -buffer_name $name -net_name $name
    foreach iterm [[[lindex $loads 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "no driver for the delay stage $name"
}

# Partitions on the clock port, each side behind its own delay chain
# A partition's registers lie its own insertion delay behind its clock
# pin, so its pin is driven from the port side. Buffers are then added at
# the port ahead of the top's tree or ahead of the partitions, whichever
# is early, until the means of both sets of registers agree.
proc balance_partitions {clock pins buffer} {
    set block  [ord::get_db_block]
    set port   [$block findBTerm $clock]
    set root   [$port getNet]
    lassign [$port getFirstPinLocation] found x y
    set location [list [microns $x] [microns $y]]

    # First stage ahead of the tree, then the partitions on the port net
    set tree_head [add_delay_stage $buffer ${clock}_tree_delay_0 $root [$root getITerms] $location]
    foreach iterm $pins {
        $iterm connect $root
    }
    repair_clock_nets
    set partition_head ""

    # Stages on the early side until the means agree
    set stages [dict create tree 1 partition 0]
    while 1 {
        estimate_parasitics -placement
        lassign [clock_arrivals $clock] parts others
        set gap [expr {($parts - $others) * 1e12}]
        utl::info FLW 119 [format "%s: %d tree and %d partition delay stages, partition registers %.1f ps, top registers %.1f ps" \
            $clock [dict get $stages tree] [dict get $stages partition] [expr {$parts * 1e12}] [expr {$others * 1e12}]]
        if {abs($gap) < 12.0 || [dict get $stages tree] + [dict get $stages partition] > 40} {
            break
        }
        if {$gap > 0} {
            set name      ${clock}_tree_delay_[dict get $stages tree]
            set tree_head [add_delay_stage $buffer $name $root [list [$tree_head findITerm A]] $location]
            dict incr stages tree
        } else {
            if {$partition_head eq ""} {
                set loads {}
                foreach iterm [$root getITerms] {
                    if {[$iterm getInst] ne $tree_head && [$iterm isInputSignal]} {
                        lappend loads $iterm
                    }
                }
            } else {
                set loads [list [$partition_head findITerm A]]
            }
            set name           ${clock}_partition_delay_[dict get $stages partition]
            set partition_head [add_delay_stage $buffer $name $root $loads $location]
            dict incr stages partition
        }
    }
}
