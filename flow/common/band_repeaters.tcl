# ============================================================================
# band_repeaters.tcl : one repeater on each net that crosses the lane band
# ============================================================================
#
# The floorplan keeps windows of rows in the west strip and the channels
# at the middle of the band (rows band_row_<window>_<index>), under hard
# blockages. A net with its driver on one side of the band's middle and
# loads on the other, more than 80% of the band's height away, gets a
# repeater in the window that costs it the least detour, and the repeater
# drives those far loads. Pins on the lanes' edges count, since a net from
# the south to a lane's north pins crosses the band as well. The repeaters take free sites of
# their window, two sites apart, and are fixed there, and the window's
# blockage is rebuilt around them. They are not dont_touch, because
# repair_design stops (RSZ-3006) where it would buffer a net ahead of a
# dont_touch load; the stages' setup repair skips buffer removal instead.

# Windows as {index {x0 y0 x1 y1} rows} in database units
proc band_windows {} {
    set block   [ord::get_db_block]
    set windows {}
    foreach row [$block getRows] {
        if {![regexp {^band_row_(\d+)_(\d+)$} [$row getName] -> window index]} {
            continue
        }
        dict lappend windows $window $row
    }
    set found {}
    dict for {window rows} $windows {
        set boxes [lmap row $rows {$row getBBox}]
        set box [list [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]] \
                      [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]] \
                      [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]] \
                      [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]]
        lappend found [list $window $box [lsort -command {apply {{a b} {
            expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]]
    }
    return $found
}

# Band as {low high} in database units: the partitions of the highest row
proc band_extent {} {
    set high -1
    foreach inst [macro_insts] {
        set high [expr {max($high, [[$inst getBBox] yMax])}]
    }
    set low 1e12
    foreach inst [macro_insts] {
        if {[[$inst getBBox] yMax] == $high} {
            set low [expr {min($low, [[$inst getBBox] yMin])}]
        }
    }
    return [list $low $high]
}

proc pin_xy {object} {
    if {[string match *dbBTerm* $object]} {
        set box [[lindex [$object getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$object getAvgXY] found x y
    return [list $x $y]
}

# Free site spans of a row, as {x0 x1} pairs, between the cells on it
proc row_free_spans {row} {
    set box  [$row getBBox]
    set used {}
    foreach inst [[ord::get_db_block] getInsts] {
        set ibox [$inst getBBox]
        if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin]
            && [$ibox xMin] < [$box xMax] && [$ibox xMax] > [$box xMin]} {
            lappend used [list [$ibox xMin] [$ibox xMax]]
        }
    }
    set spans {}
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $used] {
        lassign $span x0 x1
        if {$x0 > $x} {
            lappend spans [list $x $x0]
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < [$box xMax]} {
        lappend spans [list $x [$box xMax]]
    }
    return $spans
}

# A window's hard blockage rebuilt over the free spans of its rows,
# between their end caps, around the cells that stand there
proc rebuild_window_blockage {index box rows} {
    set block [ord::get_db_block]
    lassign $box wx0 wy0 wx1 wy1
    set removed 0
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {[$bbox xMin] >= $wx0 && [$bbox xMax] <= $wx1 && [$bbox yMin] >= $wy0 && [$bbox yMax] <= $wy1} {
            odb::dbBlockage_destroy $blockage
            incr removed
        }
    }
    if {$removed == 0} {
        error "No blockage covers band window $index."
    }
    set end_cap [[[ord::get_db] findMaster $::env(TAP_CELL)] getWidth]
    foreach row $rows {
        set rbox [$row getBBox]
        set x0 [expr {[$rbox xMin] + $end_cap}]
        set x1 [expr {[$rbox xMax] - $end_cap}]
        foreach span [row_free_spans $row] {
            lassign $span f0 f1
            set f0 [expr {max($f0, $x0)}]
            set f1 [expr {min($f1, $x1)}]
            if {$f1 > $f0} {
                odb::dbBlockage_create $block $f0 [$rbox yMin] $f1 [$rbox yMax]
            }
        }
    }
}

# Nets across the band with no repeater, as {net driver_x far_x far_loads}
proc band_crossings {} {
    set block   [ord::get_db_block]
    lassign [band_extent] band_low band_high
    set middle  [expr {($band_low + $band_high) / 2}]
    set reach   [expr {0.8 * ($band_high - $band_low)}]
    set plans {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set driver ""
        set loads  {}
        set clock  0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clock 1
            }
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver $bterm
            } else {
                lappend loads $bterm
            }
        }
        if {$driver eq "" || [llength $loads] == 0 || $clock} {
            continue
        }
        # Constants need no repeater
        if {[string match *dbITerm* $driver] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [pin_xy $driver] driver_x driver_y
        set above [expr {$driver_y > $middle}]
        set far   {}
        set far_x 0
        foreach load $loads {
            lassign [pin_xy $load] x y
            if {($y > $middle) != $above && abs($y - $driver_y) > $reach} {
                lappend far $load
                incr far_x $x
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        if {[llength [lsearch -all -glob $far *dbBTerm*]] > 0} {
            utl::warn FLW 144 [format "%s crosses the band to a port and keeps no repeater (driver at %.1f um, %d far loads)" \
                [$net getName] [microns $driver_y] [llength $far]]
            continue
        }
        set far_x [expr {$far_x / [llength $far]}]
        lappend plans [list $net $driver_x $far_x $far]
    }

    return $plans
}

proc insert_band_repeaters {buffer {prefix band_repeater}} {
    set block   [ord::get_db_block]
    set windows [band_windows]
    if {[llength $windows] == 0} {
        error "The floorplan has no band repeater window."
    }
    set master  [[ord::get_db] findMaster $buffer]
    if {$master eq "NULL"} {
        error "No master $buffer."
    }

    set plans [band_crossings]

    # Free sites of each window, from its middle row outwards, two sites
    # apart
    set first [lindex [lindex [lindex $windows 0] 2] 0]
    set gap   [expr {2 * [[$first getSite] getWidth]}]
    set width [$master getWidth]
    set sites {}
    foreach window $windows {
        lassign $window index box rows
        set mid   [expr {([llength $rows] - 1) / 2.0}]
        set order {}
        set position 0
        foreach row $rows {
            lappend order [list $row [expr {abs($position - $mid)}]]
            incr position
        }
        set free {}
        foreach row [lmap item [lsort -real -index 1 $order] {lindex $item 0}] {
            foreach span [row_free_spans $row] {
                lassign $span x0 x1
                set x [expr {$x0 + $gap}]
                while {$x + $width + $gap <= $x1} {
                    lappend free [list $row $x]
                    incr x [expr {$width + $gap}]
                }
            }
        }
        dict set sites $index $free
    }

    # Nets to windows by least detour, the cheapest pairs first, while
    # a window has sites
    set pairs {}
    set number 0
    foreach plan $plans {
        lassign $plan net driver_x far_x far
        foreach window $windows {
            lassign $window index box
            set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
            lappend pairs [list $number $index [expr {abs($driver_x - $centre) + abs($far_x - $centre)}]]
        }
        incr number
    }
    set assigned {}
    set placed   {}
    dict for {index free} $sites {
        dict set assigned $index {}
    }
    foreach pair [lsort -integer -index 2 $pairs] {
        lassign $pair number index cost
        if {[dict exists $placed $number]
            || [llength [dict get $assigned $index]] >= [llength [dict get $sites $index]]} {
            continue
        }
        dict set placed $number 1
        dict lappend assigned $index [lindex $plans $number]
    }
    if {[dict size $placed] < [llength $plans]} {
        error "The band windows have sites for [dict size $placed] of [llength $plans] crossing nets."
    }

    set count 0
    set repeaters {}
    foreach window $windows {
        lassign $window index box rows
        set nets [dict get $assigned $index]
        set free [dict get $sites $index]
        foreach plan $nets site [lrange $free 0 [expr {[llength $nets] - 1}]] {
            lassign $plan net driver_x far_x far
            lassign $site row x
            set name ${prefix}_[incr count]
            set pins {}
            foreach load $far {
                lappend pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            }
            set y [[$row getBBox] yMin]
            insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $pins \
                -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
            set repeater ""
            foreach iterm [[[lindex $far 0] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set repeater [$iterm getInst]
                }
            }
            $repeater setOrient [$row getOrient]
            $repeater setLocation $x $y
            $repeater setPlacementStatus FIRM
            lappend repeaters $repeater
            utl::info FLW 145 [format "%s on %s in window %d at %.3f %.3f um, %d far loads" \
                [$repeater getName] [$net getName] $index [microns $x] [microns $y] [llength $far]]
        }

        # The window's blockage again, around the repeaters
        rebuild_window_blockage $index $box $rows
    }
    global_connect
    utl::info FLW 146 "$count nets across the band got a repeater."
    return $count
}
