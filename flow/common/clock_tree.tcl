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
# group of registers from the group's centre with no buffer between, so
# that the gate sits at the leaf level of its group and its clock pin is
# reached at nearly the arrival of its registers. A gate above a tree of
# its own loses that tree's delay from its enable check (191 ps at the
# top's third pass). Every gate is sized to drive a group directly.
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
        set strong [[ord::get_db] findMaster [regsub {^ICGx[0-9a-zA-Z]+_} [[$inst getMaster] getName] ICGx4_]]
        if {$strong eq "NULL"} {
            error "No ICGx4 of the kind of [$inst getName]"
        }
        $inst swapMaster $strong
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
            if {$number > 0} {
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            $gate setLocation {*}[centroid $group]
            $gate setPlacementStatus PLACED
            incr number
        }
        utl::info FLW 117 "[$inst getName]: [llength $sinks] registers in [llength $groups] groups"
    }
    utl::info FLW 118 "$copies clock gate copies added."
}

# Insertion delay of a partition's registers behind its clock pin
# The midpoint of the slow timing view's shortest and longest clock tree
# path, rising, in seconds, moved by the partition's own offset of its
# mean arrival from that midpoint.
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
    set file $::env(BUILD)/$part/abstract/${part}_clock.txt
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {mean_offset_ps (-?[0-9.]+)} $text -> offset]} {
        error "$file gives no mean offset"
    }
    return [expr {(([lindex $values 0] + [lindex $values 1]) / 2 + $offset) * 1e-12}]
}

# Mean slow-corner arrival of each group of partitions, their own
# insertion added, and of the other register clock pins
proc clock_arrivals {clock groups} {
    set latencies [::clock_arrival::latencies {}]
    if {![dict exists $latencies $clock]} {
        error "$clock reaches no register with a propagated arrival"
    }
    set group_of {}
    dict for {group pins} $groups {
        foreach iterm $pins {
            dict set group_of "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $group
        }
    }
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
        set master [[$pin instance] cell]
        set time   [dict get $corners slow]
        set name   [get_full_name $pin]
        if {[dict exists $group_of $name]} {
            dict lappend times [dict get $group_of $name] [expr {$time + [partition_insertion [$master name]]}]
        } else {
            dict lappend times top $time
        }
    }
    set means {}
    dict for {group values} $times {
        dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
    }
    foreach group [concat top [dict keys $groups]] {
        if {![dict exists $means $group]} {
            error "$clock reaches no register of $group"
        }
    }
    return $means
}

# One buffer between a net and some of its loads, at a location in um
# The buffer is found again as the driver of its first load. insert_buffer
# appends a number to both names, so the net's name ends in "_net" lest it
# take the name of another stage's buffer, which a SPEF reader then maps
# to the wrong object.
proc add_delay_stage {buffer name net loads location} {
    set pins {}
    foreach iterm $loads {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $pins \
        -location $location -buffer_name $name -net_name ${name}_net
    foreach iterm [[[lindex $loads 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "no driver for the delay stage $name"
}

# Partitions on the clock, each behind its own delay chain
# A partition's registers lie its own insertion delay behind its clock
# pin, so its pin is driven from the port side. The lanes, whose pins face
# the distributor strip, hang on the port buffer's output, and the packer
# below the band on the trunk repeater's output, beside the region roots.
# Each lane's pin gets a buffer of its own beside it, so that the long
# wire to it ends on a buffer and not on the pin: driven over the wire,
# two lanes' pins saw slews of 206 and 213 ps at SS. The packer's pin lies
# 90 um from the southern root, where its first stage stands, and takes
# that wire directly, since the packer's own insertion makes it the
# latest partition. Each partition is balanced on
# its own, since the outer lanes' pins lie three times as far from the
# trunk as the inner ones'. Stages are then added ahead of an early
# partition, or ahead of the top's own tree, until the mean of each
# partition's registers and of the top's own agree.
proc balance_partitions {clock pins buffer} {
    lassign $::clock_trunk port_buffer repeaters
    set trunk  [[$port_buffer findITerm Y] getNet]
    set branch [[[dict get $repeaters south] findITerm Y] getNet]

    # One group for each partition, behind a first stage of its own
    set groups {}
    set sides  {}
    set heads  {}
    set stages [dict create tree 0]
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set group [[$iterm getInst] getName]
        set side  [expr {$pin_y < $::clock_region_band_low ? "south" : "north"}]
        dict lappend groups $group $iterm
        dict set sides $group $side
        $iterm connect [expr {$side eq "north" ? $trunk : $branch}]
    }
    estimate_parasitics -placement
    dict for {group members} $groups {
        set side [dict get $sides $group]
        set net  [expr {$side eq "north" ? $trunk : $branch}]
        set inputs {}
        foreach iterm $members {
            if {$side eq "south"} {
                lappend inputs $iterm
                continue
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            set driver [add_delay_stage $buffer ${clock}_pin_$group $net [list $iterm] \
                [list [microns $pin_x] [microns $pin_y]]]
            lappend inputs [$driver findITerm A]
        }
        if {$side eq "north"} {
            lassign [$port_buffer getLocation] here_x here_y
        } else {
            lassign [[dict get $::clock_region_roots south] getLocation] here_x here_y
        }
        dict set heads $group [add_delay_stage $buffer ${clock}_${group}_delay_0 $net $inputs \
            [list [microns $here_x] [microns $here_y]]]
        dict set stages $group 1
    }
    repair_clock_nets

    # Stages on the early side until the means agree
    for {set step 0} {$step < 40} {incr step} {
        estimate_parasitics -placement
        set means [clock_arrivals $clock $groups]
        set top   [dict get $means top]
        set line  [format "%s: %d tree stages, top registers %.1f ps" $clock [dict get $stages tree] $top]
        set moved 0
        set late  {}
        dict for {group members} $groups {
            set gap [expr {[dict get $means $group] - $top}]
            append line [format ", %s %.1f ps after %d stages" $group [dict get $means $group] \
                [dict get $stages $group]]
            if {$gap < -12.0} {
                set head [dict get $heads $group]
                lassign [$head getLocation] head_x head_y
                set input [$head findITerm A]
                dict set heads $group [add_delay_stage $buffer ${clock}_${group}_delay_[dict get $stages $group] \
                    [$input getNet] [list $input] [list [microns $head_x] [microns $head_y]]]
                dict incr stages $group
                set moved 1
            } elseif {$gap > 12.0} {
                lappend late [dict get $sides $group]
            }
        }
        utl::info FLW 119 $line
        if {[llength $late] > 0} {
            delay_top_tree $clock $buffer [dict get $stages tree] [expr {"south" in $late}]
            dict incr stages tree
            set moved 1
        }
        if {!$moved} {
            break
        }
    }
}

# One stage ahead of the top's own tree
# Late lanes alone are met by a stage between the port buffer and the
# trunk repeater, which delays the top's registers and the packer alike. A
# late packer is met by one stage ahead of each region's chain, beside its
# root, which delays the top's registers alone.
proc delay_top_tree {clock buffer index packer_late} {
    lassign $::clock_trunk port_buffer repeaters
    if {!$packer_late} {
        lassign [$port_buffer getLocation] x y
        set inputs [lmap repeater [dict values $repeaters] {$repeater findITerm A}]
        add_delay_stage $buffer ${clock}_trunk_delay_$index [[lindex $inputs 0] getNet] $inputs \
            [list [microns $x] [microns $y]]
        return
    }
    dict for {side root} $::clock_region_roots {
        set head [region_head $root [dict values $repeaters]]
        lassign [$head getLocation] x y
        set input [$head findITerm A]
        add_delay_stage $buffer ${clock}_${side}_tree_delay_$index [$input getNet] [list $input] \
            [list [microns $x] [microns $y]]
    }
}

# First buffer of a region's chain below its trunk repeater
proc region_head {root repeaters} {
    set head $root
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach member [[[$head findITerm A] getNet] getITerms] {
            if {[$member isOutputSignal]} {
                set driver [$member getInst]
            }
        }
        if {$driver eq "" || $driver in $repeaters} {
            return $head
        }
        set head $driver
    }
    error "No trunk repeater above [$root getName]"
}

# Clock trunk and region roots above and below the partitions' band
# The top's registers stand in the distributor strip above the lanes and
# in the south-west corner below them, with no row in the band between
# but the trunk window in the channel under the port. The port drives a
# buffer beside it, whose wire runs down the channel to two repeaters at
# the middle of the band, one for each region. Each repeater drives its
# region's root at one end of the channel over a wire of the same length,
# so that both regions share the trunk and differ only in their last
# branch. The tree builder then works on each region alone.
proc split_clock_regions {clock buffer} {
    set ::clock_region_roots {}
    set block [ord::get_db_block]
    set port  [$block findBTerm $clock]
    set root  [$port getNet]
    lassign [$port getFirstPinLocation] found port_x port_y

    # Band and trunk window
    set band_low  1e12
    set band_high -1
    foreach inst [macro_insts] {
        if {[[$inst getMaster] getName] in $::env(PARTITIONS)} {
            set band_high [expr {max($band_high, [[$inst getBBox] yMax])}]
        }
    }
    foreach inst [macro_insts] {
        if {[[$inst getMaster] getName] in $::env(PARTITIONS) && [[$inst getBBox] yMax] == $band_high} {
            set band_low [expr {min($band_low, [[$inst getBBox] yMin])}]
        }
    }
    set ::clock_region_band_low $band_low
    set window {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $band_low && [$box yMax] <= $band_high
            && ![string match band_row_* [$row getName]]} {
            lappend window $box
        }
    }
    if {[llength $window] == 0} {
        error "No row stands in the band for the $clock trunk repeater."
    }
    set window_x0 [tcl::mathfunc::min {*}[lmap box $window {$box xMin}]]
    set window_x1 [tcl::mathfunc::max {*}[lmap box $window {$box xMax}]]
    set window_y0 [tcl::mathfunc::min {*}[lmap box $window {$box yMin}]]
    set window_y1 [tcl::mathfunc::max {*}[lmap box $window {$box yMax}]]
    set trunk_x   [expr {($window_x0 + $window_x1) / 2}]

    # Sinks by side of the band
    set north {}
    set south {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$y > $band_low} {
            lappend north $pin
        } else {
            lappend south $pin
        }
    }

    # Port buffer and trunk repeaters
    # Each region has a repeater of its own in the window, so that no net
    # of the trunk runs from one end of the band to the other: one
    # repeater driving both roots had 232 um of wire, and the tree
    # builder's wire repair split it at the northern root, from where the
    # southern branch ran the whole band back down.
    set sinks {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set port_buffer [add_delay_stage $buffer ${clock}_trunk_port $root $sinks \
        [list [microns $port_x] [microns [expr {$port_y - 4000}]]]]
    set trunk [[$port_buffer findITerm Y] getNet]
    set repeaters {}
    set branches {}
    foreach {side pins} [list north $north south $south] {
        if {[llength $pins] == 0} {
            continue
        }
        set loads [lmap pin $pins {sta::sta_to_db_pin $pin}]
        set repeater [add_delay_stage $buffer ${clock}_trunk_$side $trunk $loads \
            [list [microns $trunk_x] [microns [expr {($window_y0 + $window_y1) / 2}]]]]
        dict set repeaters $side $repeater
    }
    place_trunk_repeaters [dict values $repeaters] $window
    set ::clock_trunk [list $port_buffer $repeaters]

    # Region roots at both ends of the channel
    # The tree builder skips a net whose driver is one of its own buffers
    # (CTS-0105), so the roots are a stronger buffer of another kind.
    # Legalized and then fixed, so that no later step moves a root away
    # from the channel.
    set root_cell [regsub {^BUFx12_} $buffer BUFx16f_]
    set nets {}
    foreach {side pins y} [list north $north [expr {$band_high + 2000}] south $south [expr {$band_low - 4000}]] {
        if {[llength $pins] == 0} {
            continue
        }
        set branch [[[dict get $repeaters $side] findITerm Y] getNet]
        insert_buffer -buffer_cell $root_cell -net [$branch getName] -load_pins $pins \
            -location [list [microns $trunk_x] [microns $y]] \
            -buffer_name ${clock}_${side}_root -net_name ${clock}_${side}
        set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
        foreach member [$net getITerms] {
            if {[$member isOutputSignal]} {
                dict set ::clock_region_roots $side [$member getInst]
            }
        }
        lappend nets $net
        utl::info FLW 123 "$clock: [llength $pins] sinks on the $side root"
    }
    detailed_placement
    foreach inst [concat $port_buffer [dict values $repeaters] [dict values $::clock_region_roots]] {
        $inst setPlacementStatus FIRM
    }
    set ::clock_trunk_nets [list [$trunk getName]]
    foreach repeater [dict values $repeaters] {
        lappend ::clock_trunk_nets [[[$repeater findITerm Y] getNet] getName]
    }
    return $nets
}

# Trunk repeaters side by side on legal sites of the window's middle
# row, with the window's blockage opened around them
# The blockage stays over the rest of the window, so no later legalization
# puts a cell there.
proc place_trunk_repeaters {insts window} {
    set block  [ord::get_db_block]
    set rows   [lsort -integer -index 1 [lmap box $window {list $box [$box yMin]}]]
    set middle [lindex [lindex $rows [expr {[llength $rows] / 2}]] 0]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == [$middle yMin] && [[$row getBBox] xMin] == [$middle xMin]} {
            set orient [$row getOrient]
            set pitch  [[$row getSite] getWidth]
        }
    }

    # Two sites between neighbours, for the placement padding of one site
    # on each side of a cell
    set gap    [expr {2 * $pitch}]
    set width  [expr {-$gap}]
    foreach inst $insts {
        incr width [expr {[[$inst getMaster] getWidth] + $gap}]
    }
    set x  [expr {[$middle xMin] + (([$middle xMax] - [$middle xMin] - $width) / 2 / $pitch) * $pitch}]
    set x0 $x
    foreach inst $insts {
        $inst setOrient $orient
        $inst setLocation $x [$middle yMin]
        $inst setPlacementStatus FIRM
        utl::info FLW 127 [format "%s at %.3f %.3f um" [$inst getName] [microns $x] [microns [$middle yMin]]]
        incr x [expr {[[$inst getMaster] getWidth] + $gap}]
    }
    set hole_x0 $x0
    set hole_x1 [expr {$x - $gap}]
    set hole_y0 [$middle yMin]
    set hole_y1 [$middle yMax]

    set window_y0 [tcl::mathfunc::min {*}[lmap box $window {$box yMin}]]
    set window_y1 [tcl::mathfunc::max {*}[lmap box $window {$box yMax}]]
    set x0 1e12
    set y0 1e12
    set x1 -1
    set y1 -1
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] >= [$middle xMin] && [$box xMax] <= [$middle xMax]
            && [$box yMin] >= $window_y0 && [$box yMax] <= $window_y1} {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
            odb::dbBlockage_destroy $blockage
        }
    }
    if {$x1 < 0} {
        error "No blockage covers the clock trunk window."
    }
    odb::dbBlockage_create $block $x0 $y0 $hole_x0 $y1
    odb::dbBlockage_create $block $hole_x1 $y0 $x1 $y1
    odb::dbBlockage_create $block $hole_x0 $y0 $hole_x1 $hole_y0
    odb::dbBlockage_create $block $hole_x0 $hole_y1 $hole_x1 $y1
}

# Nets the tree builder works on when a clock is split by region
# The region roots and every other clock's port net. A clock gate's output
# is not named, so the gate drives its registers directly.
proc clock_tree_nets {clock split_nets} {
    set block [ord::get_db_block]
    set nets  {}
    foreach net $split_nets {
        lappend nets [$net getName]
    }
    foreach other [all_clocks] {
        if {[get_name $other] eq $clock} {
            continue
        }
        foreach source [get_property $other sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend nets [[$bterm getNet] getName]
            }
        }
    }
    return $nets
}

# Region roots brought to one mean arrival
# Buffers go ahead of the earlier root until the means of the sinks below
# each root agree within 12 ps at the slow corner.
proc balance_regions {clock buffer} {
    set roots $::clock_region_roots
    if {[dict size $roots] < 2} {
        return
    }
    set heads  $roots
    set stages 0
    while {$stages < 30} {
        estimate_parasitics -placement
        set latencies [dict get [::clock_arrival::latencies $::env(PARTITIONS)] $clock]
        set sums {north 0.0 south 0.0}
        set counts {north 0 south 0}
        dict for {pin corners} $latencies {
            set side [region_of [sta::sta_to_db_pin $pin] $roots]
            if {$side eq ""} {
                continue
            }
            dict set sums $side [expr {[dict get $sums $side] + [dict get $corners slow]}]
            dict incr counts $side
        }
        set north [expr {[dict get $sums north] / max(1, [dict get $counts north]) * 1e12}]
        set south [expr {[dict get $sums south] / max(1, [dict get $counts south]) * 1e12}]
        utl::info FLW 124 [format "%s: %d region delay stages, north %.1f ps, south %.1f ps" $clock $stages $north $south]
        if {abs($north - $south) < 12.0} {
            break
        }
        set early [expr {$north < $south ? "north" : "south"}]
        set head  [dict get $heads $early]
        set input [$head findITerm A]
        lassign [$head getLocation] x y
        dict set heads $early [add_delay_stage $buffer ${clock}_${early}_delay_$stages [$input getNet] \
            [list $input] [list [microns $x] [microns $y]]]
        incr stages
    }
}

# Region root above a sink, found by walking up its clock path
proc region_of {iterm roots} {
    set current $iterm
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$current getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach member [$net getITerms] {
            if {[$member isOutputSignal]} {
                set driver $member
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        dict for {side root} $roots {
            if {$inst eq $root} {
                return $side
            }
        }
        set master [[$inst getMaster] getName]
        set current [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        if {$current eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Register leaves raised toward the latest one
# The tree builder gives a clock gate's registers the gate and two more
# buffers that the free registers beside them lack, and the southern
# branch a wire across the lanes' band with no row to buffer it. Each
# group of registers whose earliest one lies more than a window before the
# latest register of the clock gets delay stages, ahead of the clock gate
# for a gated group, so that the gate's enable check keeps its time, and
# ahead of the registers for a free leaf.
proc leaf_group {net} {
    set current $net
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver ""
        foreach member [$current getITerms] {
            if {[$member isOutputSignal]} {
                set driver $member
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [list gate [$inst findITerm CLK]]
        }
        if {![regexp {^BUF} $master]} {
            break
        }
        set current [[$inst findITerm A] getNet]
    }
    return [list leaf $net]
}

# Mean place of some pins, in database units
proc centroid {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Pins split by place into groups of at most a given size
# The split halves the pins along the longer side of their box, again and
# again, so that each group is compact.
proc split_by_place {iterms size} {
    if {[llength $iterms] <= $size} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_by_place [lrange $sorted $half end] $size]]
}

proc balance_leaves {clock buffer window step {reference latest}} {
    set registers [register_clock_iterms]
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set latencies [dict get [::clock_arrival::latencies $::env(PARTITIONS)] $clock]
        set latest 0.0
        set sum    0.0
        set last_pin ""
        set groups {}
        set group_of {}
        dict for {pin corners} $latencies {
            set time   [expr {[dict get $corners slow] * 1e12}]
            set sum    [expr {$sum + $time}]
            set iterm  [sta::sta_to_db_pin $pin]
            # A spare flop has no functional path, so it never sets the
            # latest arrival. At the top one beside the register block did,
            # and 178 delay stages raised every other group to it.
            if {$time > $latest && ![string match spare_* [[$iterm getInst] getName]]} {
                set latest  $time
                set last_pin [get_full_name $pin]
            }
            set net    [$iterm getNet]
            if {![dict exists $group_of $net]} {
                dict set group_of $net [leaf_group $net]
            }
            set key [dict get $group_of $net]
            if {![dict exists $groups $key] || $time < [dict get $groups $key]} {
                dict set groups $key $time
            }
        }
        # A partition's port registers must stay near the mean arrival,
        # from which its port budgets count, so there the groups are raised
        # towards the mean.
        set target $latest
        if {$reference eq "mean"} {
            set target [expr {$sum / [dict size $latencies]}]
        }
        set added 0
        set raised 0
        dict for {key earliest} $groups {
            set stages [expr {int(floor(($target - $window - $earliest) / $step + 0.5))}]
            if {$stages < 1} {
                continue
            }
            lassign $key kind object
            if {$kind eq "gate"} {
                set net   [$object getNet]
                set loads [list $object]
            } else {
                set net   $object
                set loads {}
                foreach member [$net getITerms] {
                    if {[dict exists $registers $member]} {
                        lappend loads $member
                    }
                }
            }
            # A large group is split by place, so that no stage drives
            # more than a leaf's worth of registers: one stage ahead of 101
            # registers gave clock slews of 113 ps at SS.
            foreach cluster [split_by_place $loads 24] {
                set location [lmap value [centroid $cluster] {microns $value}]
                set head [add_delay_stage $buffer ${clock}_leaf_delay_${round}_[incr raised] $net $cluster $location]
                for {set stage 1} {$stage < $stages} {incr stage} {
                    set head [add_delay_stage $buffer ${clock}_leaf_delay_${round}_${raised}_$stage $net \
                        [list [$head findITerm A]] $location]
                }
            }
            incr added $stages
        }
        utl::info FLW 125 [format "%s: round %d, latest register %s at %.1f ps, target %.1f ps, %d groups raised by %d stages" \
            $clock $round $last_pin $latest $target $raised $added]
        if {$added == 0} {
            break
        }
        detailed_placement
    }
}

# Clock leaves that reach far
# A group of a leaf's registers far from the leaf's driver is taken onto
# the net ahead of that driver, when the driver is a buffer, and fed from
# there by its own buffers at most a segment apart, so that it keeps its
# number of stages. At the top the tree builder hung the register block's
# lane taps, in the channel under the lanes, 80 to 145 um from one
# repeater, and their clock slew reached 163 ps at TT against 60 ps.
proc repair_leaf_reach {reach segment size buffer} {
    set registers [register_clock_iterms]
    set nets {}
    dict for {iterm flag} $registers {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets $net 1
        }
    }
    set added 0
    dict for {net flag} $nets {
        set driver ""
        set loads  {}
        foreach member [$net getITerms] {
            if {[$member isOutputSignal]} {
                set driver $member
            } elseif {[dict exists $registers $member]} {
                lappend loads $member
            }
        }
        if {$driver eq "" || [llength $loads] == 0} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set source     $net
        set source_pin $driver
        set driver_inst [$driver getInst]
        if {[regexp {^BUF} [[$driver_inst getMaster] getName]]} {
            set upstream [[$driver_inst findITerm A] getNet]
            foreach member [$upstream getITerms] {
                if {[$member isOutputSignal]} {
                    set source     $upstream
                    set source_pin $member
                }
            }
        }
        lassign [$source_pin getAvgXY] found source_x source_y
        foreach group [split_by_place $loads $size] {
            lassign [centroid $group] x y
            set distance [microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
            if {$distance <= $reach} {
                continue
            }
            if {$source ne $net} {
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $source
                }
            }
            set length [microns [expr {abs($x - $source_x) + abs($y - $source_y)}]]
            set stages [expr {max(1, int(ceil($length / $segment)))}]
            set name   [$net getName]_reach_[incr added]
            set head   [add_delay_stage $buffer $name $source $group [list [microns $x] [microns $y]]]
            for {set stage 1} {$stage < $stages} {incr stage} {
                set share [expr {double($stages - $stage) / $stages}]
                set here  [list [microns [expr {$source_x + ($x - $source_x) * $share}]] \
                                [microns [expr {$source_y + ($y - $source_y) * $share}]]]
                set head  [add_delay_stage $buffer ${name}_$stage $source [list [$head findITerm A]] $here]
            }
        }
    }
    utl::info FLW 136 "$added leaf groups farther than $reach um from their driver got buffers."
}

# Worst setup slack at some pins of a cell, in ps
proc pin_slack {inst names} {
    set worst 1e9
    foreach name $names {
        set pin [get_pins -quiet "[$inst getName]/$name"]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst slow-corner slew at a pin, in ps
proc pin_slew {pin} {
    set worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Launch registers clocked one stage earlier
# A register whose outputs miss setup while its input has room is taken
# from its leaf onto the net ahead of the leaf buffer. The lane's emitter
# launches its BCD update from lower_valid_reg, whose input had 364 ps to
# spare. Registers on a port path keep their leaf, because the port
# budgets count from the clock tree's mean: a register in the fan-out of
# an input or the fan-in of an output, scan and test ports aside (the scan
# enable and test mode are held in each mode, and the chains' ends are
# kept off the moved registers). A move whose clock pin would see
# more than the slew limit (ps, slow corner, placement wires) takes a
# clock buffer of its own beside the register, fed from one level
# further up: the packer's fifth pass hung u_reader.queue_entry0[6]_reg
# on a net of the tree's fourth level, whose wire gave 77.2 ps of slew at
# its pin on placement wires and 78.6 ps at TT routed, against 60 ps. The moved registers are kept in ::launch_moved,
# so that the scan chains neither start nor end on one: a chain's end is
# a port register, and the fifth pass's restitch made the moved
# u_reader.capture[23]_reg the last flop before scan_out[2] (port skew
# 60.1 ps against 47.15 ps).
proc port_registers {} {
    set block [ord::get_db_block]
    set names {}
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(scan|test)_} [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![regexp {^scan_} [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                        [get_fanin -to $outputs -startpoints_only -flat]] {
        if {![get_property $pin is_port]} {
            dict set names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
        }
    }
    utl::info FLW 147 "[dict size $names] port registers keep their leaves."
    return $names
}

proc advance_launch_registers {threshold margin rounds {slew_limit 1e9}} {
    set total 0
    set ports [port_registers]
    if {![info exists ::launch_moved]} {
        set ::launch_moved {}
        set ::launch_stages 0
    }
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set registers [register_clock_iterms]
        set moves {}
        dict for {iterm flag} $registers {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set launch [pin_slack $inst {QN Q}]
            if {$launch >= -$threshold} {
                continue
            }
            set capture [pin_slack $inst {D}]
            if {$capture < -$launch + $margin} {
                continue
            }
            if {[dict exists $ports [$inst getName]]} {
                continue
            }
            set driver ""
            foreach member [[$iterm getNet] getITerms] {
                if {[$member isOutputSignal]} {
                    set driver [$member getInst]
                }
            }
            if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
                continue
            }
            lappend moves $iterm [$iterm getNet] [[$driver findITerm A] getNet] $launch $capture
        }
        if {[llength $moves] == 0} {
            break
        }
        foreach {iterm old new launch capture} $moves {
            $iterm disconnect
            $iterm connect $new
        }
        estimate_parasitics -placement
        set kept 0
        foreach {iterm old new launch capture} $moves {
            set inst [$iterm getInst]
            set pin  [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set slew [pin_slew $pin]
            set from [$new getName]
            if {$slew > $slew_limit} {
                # A clock buffer of its own beside the register, fed from
                # the net one level further up, gives the same number of
                # stages as the move and a short wire to the pin.
                set upper ""
                foreach member [$new getITerms] {
                    if {[$member isOutputSignal] && [regexp {^BUF} [[[$member getInst] getMaster] getName]]} {
                        set upper [[[$member getInst] findITerm A] getNet]
                    }
                }
                $iterm disconnect
                if {$upper eq "" || $upper eq "NULL"} {
                    $iterm connect $old
                    utl::info FLW 142 [format "%s: launch slack %.1f ps, clock slew %.1f ps on %s over %.1f ps, left on its leaf" \
                        [$inst getName] $launch $slew $from $slew_limit]
                    continue
                }
                $iterm connect $upper
                estimate_parasitics -placement
                lassign [$iterm getAvgXY] found x y
                set stage [add_delay_stage $::env(CTS_BUFFER) launch_stage_[incr ::launch_stages] $upper \
                    [list $iterm] [list [microns $x] [microns $y]]]
                estimate_parasitics -placement
                set from "[$stage getName] on [$upper getName], since $from gave $slew ps of slew"
                set slew [pin_slew $pin]
            }
            incr kept
            dict set ::launch_moved [$inst getName] 1
            utl::info FLW 138 [format "%s: launch slack %.1f ps, input slack %.1f ps, clocked from %s, clock slew %.1f ps" \
                [$inst getName] $launch $capture $from $slew]
        }
        incr total $kept
        if {$kept == 0} {
            break
        }
    }
    utl::info FLW 139 "$total register clock pins moved one stage up the tree."
}
