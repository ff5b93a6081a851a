# ============================================================================
# procs.tcl : procedures shared by the stages
# ============================================================================

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc load_stage {name} {
    read_db $::level_dir/$name.odb
    read_constraints
    apply_settings
}

proc save_stage {name} {
    write_db $::level_dir/$name.odb
    utl::info FLW 102 "Saved $::level_dir/$name.odb"
}

# Wire models, cell choices and layers
proc apply_settings {} {
    source $::platform/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal $::env(SIGNAL_LAYERS)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every STA warning while the SDC is read names something that matches
# nothing or an argument that was dropped, so it stops the flow.
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::env(SDC_FILE)
    set log [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings] > 0} {
        error "[llength $warnings] SDC warnings in $::env(SDC_FILE), the first: [lindex $warnings 0]"
    }
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Slew, capacitance and fanout, with the level's slew margin. The fanout
# limit is the flow's own and is not in the sign-off SDC: the lane's
# routed loads of one 106-pin net, which a placement buffer drove, broke
# the slew limit at up to 347 ps, although the repairs had judged the net
# on its estimated wires and left it whole.
proc repair_electrical {} {
    set_max_fanout $::env(MAX_FANOUT) [current_design]

    # A partition's abstract gives its input pins no slew limit, so a
    # wire into one is held to the kit's 320 ps by the design's own limit.
    # Without it the top's routed wire to a lane's scan input reached
    # 2.1 ns of slew and 713 ps of delay.
    if {$::env(PARTITIONS) ne ""} {
        set_max_transition 320 [current_design]
    }
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Core box in microns: llx lly urx ury
proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [microns [$core xMin]] [microns [$core yMin]] \
                 [microns [$core xMax]] [microns [$core yMax]]]
}

# Standard cell area in um2, without macros, taps and end caps
proc std_cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc macro_insts {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# Core width and height for an area target
# The area counts standard cells with their expected growth, spares of
# 2.2%, taps and end caps (two a row and one every 25 um of row, 0.108 um
# wide), and macros, over the target utilization. Sides snap to 2.16 um,
# the common multiple of the site width, row height and M4 and M5 pitches.
proc size_core {utilization aspect growth {min_height 0}} {
    set macro_area 0
    foreach macro [macro_insts] {
        set master [$macro getMaster]
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set cell_area [std_cell_area]
    set tap_area  0
    for {set pass 0} {$pass < 3} {incr pass} {
        set core_area [expr {($cell_area * (1.0 + $growth + 0.022) + $tap_area + $macro_area) / $utilization}]
        set width     [expr {sqrt($core_area / $aspect)}]
        set height    [expr {$width * $aspect}]
        set tap_area  [expr {$height / 0.27 * (2 + $width / 25.0) * 0.108 * 0.27}]
    }
    set width  [snap_up $width 2.16]
    set height [snap_up $height 2.16]
    if {$height < $min_height} {
        utl::warn FLW 103 "Core height [format %.2f $height] um is below the macros' [format %.2f $min_height] um."
        set height [snap_up $min_height 2.16]
    }
    utl::info FLW 104 [format "Core sizing: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
        $cell_area $tap_area $macro_area $width $height]
    return [list $width $height]
}

# Die outline with a margin around the core, and the tracks and rows.
# The die is what the level above places, so with an aspect (height over
# width) its longer side is kept and the other shrinks to the exact ratio.
proc make_outline {width height margin {aspect 0}} {
    set die_width  [expr {$width + 2 * $margin}]
    set die_height [expr {$height + 2 * $margin}]
    if {$aspect > 0} {
        if {$die_height < $die_width * $aspect} {
            set die_width [expr {$die_height / $aspect}]
        } else {
            set die_height [expr {$die_width * $aspect}]
        }
        set width  [expr {$die_width - 2 * $margin}]
        set height [expr {$die_height - 2 * $margin}]
        utl::info FLW 109 [format "Outline at %.4f: die %.2f x %.2f um, core %.2f x %.2f um" \
            $aspect $die_width $die_height $width $height]
    }
    initialize_floorplan -site $::env(PLACE_SITE) \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
    source $::platform/openRoad/make_tracks.tcl
}

# Macro placement with its origin on the track pitch, so that its pins
# sit on tracks. SRAM pins are all on M4, so x needs only the
# manufacturing grid.
proc place_block {inst x y orientation {x_pitch 0.001}} {
    set x [snap_down $x $x_pitch]
    set y [snap_down $y 0.048]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Spread ports evenly along one side between two coordinates, in list
# order, each on a track of its layer. North and south pins use M5,
# east and west pins M4.
proc spread_pins {ports side from to} {
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set die [[ord::get_db_block] getDieArea]
    if {$side eq "north" || $side eq "south"} {
        set layer M5
        set size  {0.024 0.3}
        set fixed [expr {$side eq "north" ? [microns [$die yMax]] : [microns [$die yMin]]}]
    } else {
        set layer M4
        set size  {0.3 0.024}
        set fixed [expr {$side eq "east" ? [microns [$die xMax]] : [microns [$die xMin]]}]
    }
    set step [expr {($to - $from) / $count}]
    if {$step < 0.096} {
        error "[llength $ports] pins do not fit on the $side side between $from and $to um"
    }
    set index 0
    foreach port $ports {
        set along [expr {0.012 + [snap_down [expr {$from + ($index + 0.5) * $step - 0.012}] 0.048]}]
        if {$side eq "north" || $side eq "south"} {
            set location [list $along $fixed]
        } else {
            set location [list $fixed $along]
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        incr index
    }
}

# Port names matching a pattern, in bus order
proc port_names {pattern} {
    set names {}
    foreach port [get_ports -quiet $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every macro is fixed, inside the core, clear of the others, and has its
# signal pins on tracks of their layer.
proc check_macros {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set macros [macro_insts]
    set faults {}
    foreach macro $macros {
        set name [$macro getName]
        set box  [$macro getBBox]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name is outside the core"
        }
        foreach other $macros {
            if {$other eq $macro} {
                continue
            }
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        foreach iterm [$macro getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin_box [$iterm getBBox]
            set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
            set layer [$shape getTechLayer]
            set grid  [$block findTrackGrid $layer]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                set tracks [$grid getGridY]
            } else {
                set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                set tracks [$grid getGridX]
            }
            if {[lsearch -exact -integer -sorted $tracks $center] < 0} {
                lappend faults "$name pin [[$iterm getMTerm] getName] is off the [$layer getName] tracks"
                break
            }
        }
    }
    if {[llength $faults] > 0} {
        error "Illegal macro placement: [join $faults {; }]"
    }
    utl::info FLW 105 "Macro check: [llength $macros] macros fixed, inside the core, apart and on tracks."
}

# Every supply pin of every instance is on VDD or VSS, and, once cells
# stand on rows, the grid reaches every instance.
proc check_supplies {{on_rows 1}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        error "[llength $open] unconnected supply pins, the first: [lrange $open 0 4]"
    }
    if {$on_rows} {
        check_power_grid -net VDD
        check_power_grid -net VSS
    }
    utl::info FLW 106 "Supply check: every supply pin is connected."
}

# No endpoint without a timing check, no register without a clock
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set log [string trim [utl::teeStringEnd]]
    if {$log ne ""} {
        error "check_setup reports unconstrained or unclocked logic: [lindex [split $log \n] 0]"
    }
    utl::info FLW 107 "Constraint check: every endpoint is constrained."
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Utilization, cell counts, threshold voltage share and timing of a stage,
# one line in the stage's metrics file and the worst paths in its report
proc report_stage {stage} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set used 0
    set cells 0
    set slvt 0
    set spare_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set used [expr {$used + $area}]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
        }
    }
    estimate_parasitics -placement
    set setup_wns [sta::worst_slack_cmd max]
    set hold_wns  [sta::worst_slack_cmd min]
    set setup_tns [sta::total_negative_slack_cmd max]
    set cell_area [std_cell_area]
    set metrics [format "stage %s cells %d area_um2 %.1f util %.3f slvt %.3f spare %.4f wns_ps %.1f tns_ps %.1f hold_ps %.1f" \
        $stage $cells $cell_area [expr {$used / $core_area}] [expr {double($slvt) / $cells}] \
        [expr {$spare_area / $cell_area}] \
        [expr {$setup_wns * 1e12}] [expr {$setup_tns * 1e12}] [expr {$hold_wns * 1e12}]]
    utl::info FLW 108 $metrics
    file mkdir $::level_dir/reports
    set handle [open $::level_dir/reports/$stage.metrics w]
    puts $handle $metrics
    close $handle
    report_checks -path_delay max -group_path_count 5 -corner slow -fields {fanout cap slew} \
        -digits 1 > $::level_dir/reports/$stage.setup.rpt
    report_checks -path_delay max -group_path_count 5 -corner slow -fields {fanout cap slew} \
        -digits 1 -from [all_registers -cells] > $::level_dir/reports/$stage.setup_internal.rpt
    report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 \
        > $::level_dir/reports/$stage.hold.rpt
}
