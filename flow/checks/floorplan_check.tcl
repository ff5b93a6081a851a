# ============================================================================
# floorplan_check.tcl : placed database against floorplan and scan targets
# ============================================================================

# Result lines
set failures 0

proc report_line {status check text} {
    puts [format "%-4s %-22s %s" $status $check $text]
    if {$status eq "FAIL"} {
        incr ::failures
    }
}

# Runs one check, and fails it if it cannot be evaluated
proc check {name body} {
    if {[catch {uplevel 1 $body} message] == 1} {
        report_line FAIL $name "cannot be evaluated: $message"
    }
}

# Units and names
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc format_um {value} {
    return [format "%.2f" [microns $value]]
}

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

set targets {
    marshal_lane {
        aspect      0.5
        utilization 52
        placed      {49.56 1.082}
        top_layer   M6
        chains      4
        pins        {north {in_* tbl_*} south {res_*}}
    }
    marshal_packer {
        aspect      3.0
        utilization 48
        placed      {46.67 1.140}
        top_layer   M6
        chains      4
        pins        {north {res_* head_tag*} south {str_*}}
    }
    marshal_top {
        aspect      1.5
        utilization {}
        placed      {}
        top_layer   M7
        chains      2
        pins        {north {col_* core_clk core_rst_n} south {str_*} west {ahb_* hclk hresetn scan_*}}
    }
}

# Tolerances
set bottom_layer     M2
set aspect_tolerance 0.02
set edge_tolerance   0.2
set channel_limit    12.0

# Level and database
foreach variable {LEVEL ODB} {
    if {![info exists ::env($variable)]} {
        report_line FAIL setup "$variable is not set"
        exit 1
    }
}
set level $::env(LEVEL)
if {![dict exists $targets $level]} {
    report_line FAIL setup "no targets for level $level"
    exit 1
}
if {![file readable $::env(ODB)]} {
    report_line FAIL setup "cannot read $::env(ODB)"
    exit 1
}
set target [dict get $targets $level]

read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set edge_slack [expr {round($edge_tolerance * $dbu)}]

puts "Floorplan check of $level on $::env(ODB)"

# Macros, logic cells and areas
set macros     {}
set logic      {}
set std_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set std_area [expr {$std_area + $area}]
        if {![$inst isPhysicalOnly]} {
            lappend logic $inst
        }
    }
}

# Global placement leaves cells off the rows, so cells inside a keep-out
# count only once the placement is legal.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach cell $logic {
    if {([lindex [$cell getOrigin] 1] - [$core yMin]) % $row_height != 0} {
        set legal 0
        break
    }
}

# ============================================================================
# Outline
# ============================================================================

# The outline is the die, which is what the level above places.
check aspect {
    set width  [microns [$die dx]]
    set height [microns [$die dy]]
    set ratio  [expr {$width / $height}]
    set inner  [expr {double([$core dx]) / [$core dy]}]
    set wanted [dict get $target aspect]
    set error  [expr {abs($ratio / $wanted - 1.0)}]
    set status [expr {$error <= $aspect_tolerance ? "PASS" : "FAIL"}]
    report_line $status aspect [format "die %.2f x %.2f um, W:H %.3f, core %.3f (target %.3f within 2%%)" $width $height $ratio $inner $wanted]
}

# Utilization counts standard cells, taps, spares and macros over the core.
# A database placed without timing (GPL_TIMING_DRIVEN=0) has not had its
# clock tree and repairs yet, so its standard cell area is scaled by the
# growth that the recorded pass measured to the routed database. The
# growth holds only near the placed figure of that pass.
set placed_tolerance   0.5
set estimate_tolerance 0.9

check utilization {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set measured  [expr {100.0 * ($std_area + $macro_area) / $core_area}]
    set wanted    [dict get $target utilization]
    if {$wanted eq ""} {
        report_line INFO utilization [format "%.1f%% (no target at this level)" $measured]
    } elseif {$routed} {
        set status [expr {abs($measured - $wanted) <= 1.0 ? "PASS" : "FAIL"}]
        report_line $status utilization [format "%.1f%% routed (target %s%% within 1 point)" $measured $wanted]
    } else {
        lassign [dict get $target placed] recorded growth
        set expected [expr {100.0 * ($std_area * $growth + $macro_area) / $core_area}]
        set status   [expr {abs($measured - $recorded) <= $placed_tolerance
                            && abs($expected - $wanted) <= $estimate_tolerance ? "PASS" : "FAIL"}]
        report_line $status utilization [format \
            "%.2f%% placed (recorded %.2f%% within %.1f point), %.2f%% with growth %.3f (target %s%% within %.1f point)" \
            $measured $recorded $placed_tolerance $expected $growth $wanted $estimate_tolerance]
    }
}

# ============================================================================
# Macros
# ============================================================================

# Side that a macro's pins face
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set shape [$iterm getBBox]
        set sum_x [expr {$sum_x + [$shape xMin] + [$shape xMax]}]
        set sum_y [expr {$sum_y + [$shape yMin] + [$shape yMax]}]
        incr count
    }
    if {$count == 0} {
        error "[$inst getName] has no signal pins"
    }
    set offset_x [expr {$sum_x / (2.0 * $count) - ([$box xMin] + [$box xMax]) / 2.0}]
    set offset_y [expr {$sum_y / (2.0 * $count) - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($offset_x) >= abs($offset_y)} {
        return [expr {$offset_x > 0 ? "east" : "west"}]
    }
    return [expr {$offset_y > 0 ? "north" : "south"}]
}

# Core edges flush with a macro
proc flush_edges {inst} {
    set box   [$inst getBBox]
    set edges {}
    if {abs([$box xMin] - [$::core xMin]) <= $::edge_slack} { lappend edges west }
    if {abs([$box xMax] - [$::core xMax]) <= $::edge_slack} { lappend edges east }
    if {abs([$box yMin] - [$::core yMin]) <= $::edge_slack} { lappend edges south }
    if {abs([$box yMax] - [$::core yMax]) <= $::edge_slack} { lappend edges north }
    return $edges
}

proc macro_text {inst} {
    set box   [$inst getBBox]
    set flush [join [flush_edges $inst] +]
    if {$flush eq ""} {
        set flush none
    }
    return [format "%s at (%s, %s) %s, pins %s, flush %s" [$inst getName] [format_um [$box xMin]] [format_um [$box yMin]] \
                [$inst getOrient] [pin_side $inst] $flush]
}

proc instances_of {master_name} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_x $found]
}

proc compare_x {one other} {
    return [expr {[[$one getBBox] xMin] - [[$other getBBox] xMin]}]
}

# Instances of a master, counted
proc expect_count {master_name wanted} {
    set found [instances_of $master_name]
    set status [expr {[llength $found] == $wanted ? "PASS" : "FAIL"}]
    report_line $status macro_count "[llength $found] of $master_name (target $wanted)"
    if {$status eq "FAIL"} {
        return {}
    }
    return $found
}

# Lane table SRAMs
proc lane_macros {} {
    set rams [expect_count fakeram_256x128 3]
    set west {}
    set east {}
    foreach ram $rams {
        set edges  [flush_edges $ram]
        set side   [pin_side $ram]
        set box    [$ram getBBox]
        set middle [microns [expr {([$box yMin] + [$box yMax] - [$::core yMin] - [$::core yMax]) / 2.0}]]
        if {"west" in $edges && $side eq "east"} {
            lappend west $ram
            report_line PASS macro_place "[macro_text $ram] (target west edge, pins east)"
        } elseif {"east" in $edges && $side eq "west" && abs($middle) <= 2.0} {
            lappend east $ram
            report_line PASS macro_place [format "%s, %.2f um from mid-height (target east edge, pins west)" [macro_text $ram] $middle]
        } else {
            report_line FAIL macro_place [format "%s, %.2f um from mid-height (target west edge with pins east, or east edge at mid-height within 2 um with pins west)" \
                                               [macro_text $ram] $middle]
        }
    }
    if {![llength $rams]} {
        return
    }
    set status [expr {[llength $west] == 2 && [llength $east] == 1 ? "PASS" : "FAIL"}]
    report_line $status macro_arrangement "[llength $west] against the west edge, [llength $east] against the east edge (target 2 and 1)"
    if {[llength $west] == 2} {
        set lower [[lindex $west 0] getBBox]
        set upper [[lindex $west 1] getBBox]
        if {[$lower yMin] > [$upper yMin]} {
            lassign [list $upper $lower] lower upper
        }
        set gap    [expr {[$upper yMin] - [$lower yMax]}]
        set status [expr {$gap >= 0 ? "PASS" : "FAIL"}]
        report_line $status macro_stack "west pair stacked, [format_um $gap] um apart"
    }
}

# Packer reorder SRAMs
proc packer_macros {} {
    set rams [expect_count fakeram7_64x256 2]
    if {![llength $rams]} {
        return
    }
    foreach ram $rams corner {west east} facing {east west} {
        set edges  [flush_edges $ram]
        set ok     [expr {"north" in $edges && $corner in $edges && [pin_side $ram] eq $facing}]
        set status [expr {$ok ? "PASS" : "FAIL"}]
        report_line $status macro_place "[macro_text $ram] (target north-$corner corner, pins $facing)"
    }
}

# Top partitions
proc top_macros {} {
    set lanes  [expect_count marshal_lane 4]
    set packer [lindex [expect_count marshal_packer 1] 0]
    if {![llength $lanes] || $packer eq ""} {
        return
    }
    set orients {}
    set bottoms {}
    foreach lane $lanes {
        lappend orients [$lane getOrient]
        lappend bottoms [[$lane getBBox] yMin]
    }
    set status [expr {[llength [lsort -unique $orients]] == 1 && [llength [lsort -unique $bottoms]] == 1 ? "PASS" : "FAIL"}]
    report_line $status macro_row "lanes at y [lmap y [lsort -unique $bottoms] {format_um $y}] um, orientation [lsort -unique $orients]"
    set channels {}
    foreach left [lrange $lanes 0 end-1] right [lrange $lanes 1 end] {
        set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
        lappend channels [microns $gap]
    }
    set ok 1
    foreach channel $channels {
        if {$channel < 0 || $channel > $::channel_limit} {
            set ok 0
        }
    }
    report_line [expr {$ok ? "PASS" : "FAIL"}] macro_channels "[lmap c $channels {format %.2f $c}] um between lanes (at most 12)"
    # The packer is centred under the lane row, so that the res_ wires of
    # lanes 0 and 3 are equally long.
    set box    [$packer getBBox]
    set below  [microns [expr {[tcl::mathfunc::min {*}$bottoms] - [$box yMax]}]]
    set row_low  [[[lindex $lanes 0] getBBox] xMin]
    set row_high [[[lindex $lanes end] getBBox] xMax]
    set centre [microns [expr {([$box xMin] + [$box xMax] - $row_low - $row_high) / 2.0}]]
    set ok     [expr {$below >= 0 && $below <= $::channel_limit && abs($centre) <= 2.0}]
    report_line [expr {$ok ? "PASS" : "FAIL"}] macro_packer [format "%s %.2f um below the lanes (at most 12), %.2f um off the row's centre (within 2)" \
                                                               [$packer getName] $below $centre]
}

check macro_inside {
    set outside {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside [$inst getName]
        }
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend outside "[$inst getName] ([$inst getPlacementStatus])"
        }
    }
    set status [expr {![llength $outside] ? "PASS" : "FAIL"}]
    set text   "[llength $macros] macros placed within the core"
    if {[llength $outside]} {
        set text "not placed within the core: [join $outside {, }]"
    }
    report_line $status macro_inside $text
}

check macro_place {
    switch $level {
        marshal_lane   { lane_macros }
        marshal_packer { packer_macros }
        marshal_top    { top_macros }
    }
}

# ============================================================================
# Keep-outs
# ============================================================================

# Keep-out widths by side, from the halo, hard placement blockages and rows
proc keepout {inst} {
    set box   [$inst getBBox]
    set halo  [$inst getHalo]
    set width [dict create west 0 east 0 south 0 north 0]
    if {$halo ne "NULL"} {
        set width [dict create west [$halo xMin] south [$halo yMin] east [$halo xMax] north [$halo yMax]]
    }
    foreach blockage [$::block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set area [$blockage getBBox]
        set spans_x [expr {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]}]
        set spans_y [expr {[$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]}]
        if {$spans_y && [$area xMin] <= [$box xMax] && [$area xMax] > [$box xMax]} {
            dict set width east [expr {max([dict get $width east], [$area xMax] - [$box xMax])}]
        }
        if {$spans_y && [$area xMax] >= [$box xMin] && [$area xMin] < [$box xMin]} {
            dict set width west [expr {max([dict get $width west], [$box xMin] - [$area xMin])}]
        }
        if {$spans_x && [$area yMin] <= [$box yMax] && [$area yMax] > [$box yMax]} {
            dict set width north [expr {max([dict get $width north], [$area yMax] - [$box yMax])}]
        }
        if {$spans_x && [$area yMax] >= [$box yMin] && [$area yMin] < [$box yMin]} {
            dict set width south [expr {max([dict get $width south], [$box yMin] - [$area yMin])}]
        }
    }

    # Rows cut back from a macro keep cells away just as a halo does.
    set gap [dict create west {} east {} south {} north {}]
    foreach row [$::block getRows] {
        set area [$row getBBox]
        set beside [expr {[$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]}]
        set under  [expr {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin]}]
        if {$beside && $under} {
            set gap [dict create west 0 east 0 south 0 north 0]
            break
        }
        if {$beside && [$area xMin] >= [$box xMax]} {
            dict lappend gap east [expr {[$area xMin] - [$box xMax]}]
        }
        if {$beside && [$area xMax] <= [$box xMin]} {
            dict lappend gap west [expr {[$box xMin] - [$area xMax]}]
        }
        if {$under && [$area yMin] >= [$box yMax]} {
            dict lappend gap north [expr {[$area yMin] - [$box yMax]}]
        }
        if {$under && [$area yMax] <= [$box yMin]} {
            dict lappend gap south [expr {[$box yMin] - [$area yMax]}]
        }
    }
    # With no row beyond a side, nothing can be placed up to the core edge.
    set edge_gap [dict create west [expr {[$box xMin] - [$::core xMin]}] east [expr {[$::core xMax] - [$box xMax]}] \
                              south [expr {[$box yMin] - [$::core yMin]}] north [expr {[$::core yMax] - [$box yMax]}]]
    dict for {side gaps} $gap {
        if {![llength $gaps]} {
            set gaps [list [dict get $edge_gap $side]]
        }
        dict set width $side [expr {max([dict get $width $side], [tcl::mathfunc::min {*}$gaps])}]
    }
    return $width
}

check keepout {
    if {![llength $macros]} {
        error "no macros in the database"
    }
    foreach inst $macros {
        set box    [$inst getBBox]
        set width  [keepout $inst]
        set inner  {}
        set narrow {}
        foreach side {west east south north} {
            if {$side in [flush_edges $inst]} {
                continue
            }
            lappend inner "$side [format_um [dict get $width $side]]"
            if {[dict get $width $side] <= 0} {
                lappend narrow $side
            }
        }
        set x_low  [expr {[$box xMin] - [dict get $width west]}]
        set x_high [expr {[$box xMax] + [dict get $width east]}]
        set y_low  [expr {[$box yMin] - [dict get $width south]}]
        set y_high [expr {[$box yMax] + [dict get $width north]}]
        set intruders 0
        foreach cell $logic {
            set cell_box [$cell getBBox]
            if {[$cell_box xMax] > $x_low && [$cell_box xMin] < $x_high && [$cell_box yMax] > $y_low && [$cell_box yMin] < $y_high} {
                incr intruders
            }
        }
        if {$legal} {
            set status [expr {![llength $narrow] && $intruders == 0 ? "PASS" : "FAIL"}]
            report_line $status keepout "[$inst getName]: [join $inner {, }] um, $intruders logic cells inside"
        } else {
            set status [expr {![llength $narrow] ? "PASS" : "FAIL"}]
            report_line $status keepout "[$inst getName]: [join $inner {, }] um, cells not yet legal ($intruders over the keep-out)"
        }
    }
}

# ============================================================================
# Pins
# ============================================================================

proc bterm_edge {bterm} {
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
            set placed 1
        }
    }
    if {!$placed} {
        return unplaced
    }
    set box [$bterm getBBox]
    if {[$box yMax] >= [$::die yMax] - $::edge_slack} { return north }
    if {[$box yMin] <= [$::die yMin] + $::edge_slack} { return south }
    if {[$box xMin] <= [$::die xMin] + $::edge_slack} { return west }
    if {[$box xMax] >= [$::die xMax] - $::edge_slack} { return east }
    return inside
}

check pin_sides {
    set edges {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        dict set edges [$bterm getName] [bterm_edge $bterm]
    }
    dict for {side patterns} [dict get $target pins] {
        set total 0
        set wrong {}
        dict for {name edge} $edges {
            if {![matches_any $patterns $name]} {
                continue
            }
            incr total
            if {$edge ne $side} {
                lappend wrong "$name ($edge)"
            }
        }
        set status [expr {$total > 0 && ![llength $wrong] ? "PASS" : "FAIL"}]
        set text   "[expr {$total - [llength $wrong]}] of $total [join $patterns {, }] on the $side edge"
        if {[llength $wrong]} {
            append text ", for example [join [lrange $wrong 0 2] {, }]"
        }
        report_line $status pins_$side $text
    }
}

# Pin spread
proc pin_span {patterns} {
    set low  {}
    set high {}
    foreach bterm [$::block getBTerms] {
        if {![matches_any $patterns [$bterm getName]]} {
            continue
        }
        set box  [$bterm getBBox]
        set low  [expr {$low  eq "" ? [$box xMin] : min($low,  [$box xMin])}]
        set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
    }
    if {$low eq ""} {
        error "no pins match $patterns"
    }
    return [list $low $high]
}

proc between_macros {patterns master_name} {
    set rams   [instances_of $master_name]
    set free_low  [$::core xMin]
    set free_high [$::core xMax]
    foreach ram $rams {
        set box [$ram getBBox]
        if {[pin_side $ram] eq "east"} {
            set free_low [expr {max($free_low, [$box xMax])}]
        } else {
            set free_high [expr {min($free_high, [$box xMin])}]
        }
    }
    lassign [pin_span $patterns] low high
    set status [expr {$low >= $free_low && $high <= $free_high ? "PASS" : "FAIL"}]
    report_line $status pins_between [format "%s from %s to %s um, between the SRAMs from %s to %s um" \
                                          [join $patterns {, }] [format_um $low] [format_um $high] [format_um $free_low] [format_um $free_high]]
}

check pin_spread {
    switch $level {
        marshal_lane {
            between_macros {in_* tbl_* res_*} fakeram_256x128
        }
        marshal_packer {
            between_macros {res_*} fakeram7_64x256
            lassign [pin_span {str_*}] low high
            set share  [expr {double($high - $low) / [$core dx]}]
            set status [expr {$share >= 0.8 ? "PASS" : "FAIL"}]
            report_line $status pins_spread [format "str_* span %.0f%% of the south edge (at least 80%%)" [expr {100 * $share}]]
        }
    }
}

# ============================================================================
# Routing layers
# ============================================================================

proc layer_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "$name is no routing layer"
    }
    return [$layer getRoutingLevel]
}

check routing_layers {
    set low  [$block getMinRoutingLayer]
    set high [$block getMaxRoutingLayer]
    set source database
    # The flow's settings stand in where the database holds no layers.
    if {$low <= 0 || $high <= 0} {
        if {![info exists ::env(MIN_ROUTING_LAYER)] || ![info exists ::env(MAX_ROUTING_LAYER)]} {
            error "the database holds no routing layers and MIN_ROUTING_LAYER, MAX_ROUTING_LAYER are not set"
        }
        set low    [layer_level $::env(MIN_ROUTING_LAYER)]
        set high   [layer_level $::env(MAX_ROUTING_LAYER)]
        set source "flow settings"
    }
    set wanted_low  [layer_level $bottom_layer]
    set wanted_high [layer_level [dict get $target top_layer]]
    set low_name    [[$tech findRoutingLayer $low] getName]
    set high_name   [[$tech findRoutingLayer $high] getName]
    set status [expr {$low == $wanted_low && $high == $wanted_high ? "PASS" : "FAIL"}]
    report_line $status routing_layers "$low_name to $high_name from the $source (target $bottom_layer to [dict get $target top_layer])"
}

# Layers in use
check layer_use {
    set wanted_low  [layer_level $bottom_layer]
    set wanted_high [layer_level [dict get $target top_layer]]
    set outside {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box isVia]} {
                    continue
                }
                set level_number [[$box getTechLayer] getRoutingLevel]
                if {$level_number < $wanted_low || $level_number > $wanted_high} {
                    dict incr outside "pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set supply_top 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        continue
                    }
                    set layer [$box getTechLayer]
                    if {[$layer getType] eq "ROUTING"} {
                        set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
                    }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path  [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set layer [$shape cget -layer]
                if {[$layer getType] ne "ROUTING"} {
                    continue
                }
                set level_number [$layer getRoutingLevel]
                if {$level_number < $wanted_low || $level_number > $wanted_high} {
                    dict incr outside "wire on [$layer getName]"
                }
            }
        }
    }
    if {$supply_top > $wanted_high} {
        dict incr outside "supply strap on [[$tech findRoutingLayer $supply_top] getName]"
    }
    set status [expr {[dict size $outside] == 0 ? "PASS" : "FAIL"}]
    set text   "pins, signal wires and straps within $bottom_layer to [dict get $target top_layer]"
    if {[dict size $outside]} {
        set text [join [lmap {what count} $outside {format "%d %s" $count $what}] {, }]
    }
    report_line $status layer_use $text
}

# ============================================================================
# Scan
# ============================================================================

# Sequential cell families of the kit
set flop_patterns {DFF* SDF* ASYNC_DFF* DHL* DLL*}

set flops {}
check scan_flops {
    set other {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![matches_any $flop_patterns $name]} {
            continue
        }
        if {[string match SDFH* $name]} {
            lappend flops $inst
        } else {
            dict incr other $name
        }
    }
    set status [expr {[dict size $other] == 0 && [llength $flops] > 0 ? "PASS" : "FAIL"}]
    set text   "[llength $flops] SDFH flops"
    if {[dict size $other]} {
        append text ", others: [join [lmap {name count} $other {format "%d %s" $count $name}] {, }]"
    }
    report_line $status scan_flops $text
}

# Buffers, inverters and hold delay cells
proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return NULL
}

# Driving port through repeaters
proc driving_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return unconnected
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return undriven
        }
        set inst [$driver getInst]
        if {[is_repeater [$inst getMaster]]} {
            set net [[input_iterm $inst] getNet]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
    }
    return "a chain of more than 64 repeaters"
}

check scan_enable {
    set wrong {}
    foreach inst $flops {
        set root [driving_port [[$inst findITerm SE] getNet]]
        if {$root ne "scan_en"} {
            dict incr wrong $root
        }
    }
    foreach inst $macros {
        set iterm [$inst findITerm scan_en]
        if {$iterm ne "NULL"} {
            set root [driving_port [$iterm getNet]]
            if {$root ne "scan_en"} {
                dict incr wrong "[$inst getName] $root"
            }
        }
    }
    set status [expr {[dict size $wrong] == 0 ? "PASS" : "FAIL"}]
    set text   "every SE pin on scan_en"
    if {[dict size $wrong]} {
        set text "SE pins driven otherwise: [join [lrange [lmap {root count} $wrong {format "%d from %s" $count $root}] 0 4] {, }]"
    }
    report_line $status scan_enable $text
}

# Scan loads through repeaters
proc scan_loads {net} {
    set found   {}
    set waiting [list $net]
    set seen    {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[is_repeater $master]} {
                lappend waiting [[output_iterm $inst] getNet]
            } elseif {$pin eq "SI" || ([$master isBlock] && [string match scan_in* $pin])} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc bterm_named {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}

# One chain from its scan input
proc trace_chain {index} {
    set chain {}
    set seen  {}
    set loads [scan_loads [[bterm_named "scan_in\[$index\]"] getNet]]
    while {1} {
        if {[llength $loads] != 1} {
            return [list $chain "a branch to [llength $loads] scan loads"]
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            return [list $chain [$load getName]]
        }
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
            return [list $chain "[$inst getName]/[[$load getMTerm] getName]"]
        }
        if {[dict exists $seen $inst]} {
            return [list $chain "a loop at [$inst getName]"]
        }
        dict set seen $inst 1
        lappend chain $inst
        set loads [scan_loads [[$inst findITerm QN] getNet]]
    }
}

proc clock_of {inst} {
    return [driving_port [[$inst findITerm CLK] getNet]]
}

# Stitched scan input
proc stitched {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
            return [expr {![string match TIE* [[[$other getInst] getMaster] getName]]}]
        }
    }
    return 0
}

check scan_chains {
    set stitched 0
    foreach inst $flops {
        if {[stitched [$inst findITerm SI]]} {
            set stitched 1
            break
        }
    }
    if {!$stitched} {
        report_line N/A scan_chains "no SI pin is stitched in this database yet"
        return
    }
    set on_chain {}
    set own_chains [dict get $target chains]
    set first [expr {$level eq "marshal_top" ? 20 : 0}]
    for {set index $first} {$index < $first + $own_chains} {incr index} {
        lassign [trace_chain $index] chain end
        set clocks [lsort -unique [lmap inst $chain {clock_of $inst}]]
        foreach inst $chain {
            dict incr on_chain $inst
        }
        set ok     [expr {$end eq "scan_out\[$index\]" && [llength $chain] > 0 && [llength $clocks] == 1}]
        report_line [expr {$ok ? "PASS" : "FAIL"}] scan_chain_$index "[llength $chain] flops on $clocks, scan_in\[$index\] to $end"
    }
    set missing 0
    set twice   0
    foreach inst $flops {
        if {![dict exists $on_chain $inst]} {
            incr missing
        } elseif {[dict get $on_chain $inst] > 1} {
            incr twice
        }
    }
    set status [expr {$missing == 0 && $twice == 0 ? "PASS" : "FAIL"}]
    report_line $status scan_coverage "$missing flops on no chain, $twice on more than one"
}

# At the top, chain 4l+c is chain c of lane l, and chains 16 to 19 are the
# packer's.
check partition_chains {
    if {$level ne "marshal_top"} {
        return
    }
    set wrong {}
    for {set index 0} {$index < 20} {incr index} {
        if {$index < 16} {
            set inst "u_lane[expr {$index / 4}]"
        } else {
            set inst u_packer
        }
        set chain [expr {$index % 4}]
        lassign [trace_chain $index] flops end
        if {[llength $flops] || $end ne "$inst/scan_in\[$chain\]"} {
            lappend wrong "scan_in\[$index\] to $end"
            continue
        }
        set loads [scan_loads [[[$block findInst $inst] findITerm "scan_out\[$chain\]"] getNet]]
        if {[llength $loads] != 1 || [[lindex $loads 0] getName] ne "scan_out\[$index\]"} {
            lappend wrong "$inst/scan_out\[$chain\] to [llength $loads] loads"
        }
    }
    set status [expr {![llength $wrong] ? "PASS" : "FAIL"}]
    set text   "scan_in and scan_out 0 to 19 reach the partitions' chains"
    if {[llength $wrong]} {
        set text [join [lrange $wrong 0 3] {, }]
    }
    report_line $status partition_chains $text
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures failed"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
