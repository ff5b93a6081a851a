# ============================================================================
# route_procs.tcl : procedures of the clock tree and routing stages
# ============================================================================

# Register clock pins as database pins
proc register_clock_iterms {} {
    set iterms {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set iterms [sta::sta_to_db_pin $pin] 1
    }
    return $iterms
}

# The leaf net below a root net whose driver is nearest to a pin
# The search walks down through buffers and inverters only, so a leaf
# behind a clock gate is never chosen.
proc nearest_leaf {root iterm} {
    set registers [register_clock_iterms]
    lassign [$iterm getAvgXY] found x y
    set best     ""
    set distance 1e30
    set pending  [list $root]
    set seen     {}
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set leaf   0
        set driver ""
        foreach member [$net getITerms] {
            if {[$member isOutputSignal]} {
                set driver $member
            }
            if {[dict exists $registers $member]} {
                set leaf 1
                continue
            }
            set inst [$member getInst]
            if {![$member isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {!$leaf || $driver eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set span [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$span < $distance} {
            set distance $span
            set best     $net
        }
    }
    if {$best eq ""} {
        error "No register leaf below [$root getName] for [[$iterm getInst] getName]"
    }
    return $best
}

# Insertion delay and skew of core_clk at every corner
# The latency of each register and SRAM clock pin is the midpoint of its
# early and late arrival, as sign-off measures it. A partition's clock
# pin is no sink here, since its registers lie further on. One line per
# corner goes to the stage's clock report and the log.
proc report_clock_tree {stage} {
    set report $::level_dir/reports/$stage.clock.rpt
    file mkdir [file dirname $report]
    set latencies [::clock_arrival::latencies $::env(PARTITIONS)]
    set handle [open $report w]
    if {![dict exists $latencies core_clk]} {
        close $handle
        error "core_clk reaches no register with a propagated arrival"
    }
    set times {}
    dict for {pin corners} [dict get $latencies core_clk] {
        dict for {corner time} $corners {
            dict lappend times $corner [expr {$time * 1e12}]
        }
    }
    dict for {corner values} $times {
        set values [lsort -real $values]
        set low    [lindex $values 0]
        set high   [lindex $values end]
        set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set line   [format "clock core_clk corner %s sinks %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
            $corner [llength $values] $low $mean $high [expr {$high - $low}]]
        utl::info FLW 112 $line
        puts $handle $line
    }
    close $handle
    report_clock_skew -digits 1 >> $report
}

# Timing of a stage on the parasitics already loaded
# Setup and hold are taken at each corner, with a metrics line and the
# worst paths under reports/, as for placement. Utilization counts cells,
# taps and macros, but no filler or decap.
proc report_timing_stage {stage} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set cells 0
    set area  0
    set used  0
    set slvt  0
    set spare 0
    foreach inst [$block getInsts] {
        set master    [$inst getMaster]
        set footprint [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            set used [expr {$used + $footprint}]
        }
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        incr cells
        set area [expr {$area + $footprint}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        if {[string match spare_* [$inst getName]]} {
            set spare [expr {$spare + $footprint}]
        }
    }
    set used [expr {$used + $area}]
    set figures [format "stage %s cells %d area_um2 %.1f util %.3f slvt %.3f spare %.4f" \
        $stage $cells $area [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}] \
        [expr {double($slvt) / $cells}] [expr {$spare / $area}]]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        append figures [format " %s_wns_ps %.1f %s_tns_ps %.1f %s_hold_ps %.1f %s_hold_tns_ps %.1f" \
            $corner [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            $corner [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            $corner [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            $corner [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
    utl::info FLW 113 $figures
    file mkdir $::level_dir/reports
    set handle [open $::level_dir/reports/$stage.metrics w]
    puts $handle $figures
    close $handle
    report_checks -path_delay max -group_path_count 5 -corner slow -fields {fanout cap slew} \
        -digits 1 > $::level_dir/reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 \
        > $::level_dir/reports/$stage.hold.rpt
    report_checks -path_delay min -group_path_count 5 -corner slow -digits 1 \
        > $::level_dir/reports/$stage.hold_slow.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::level_dir/reports/$stage.electrical.rpt
}

# Parasitics from the kit's extraction rules, read into every corner
# The kit has one rule set, and a SPEF read once would serve the first
# corner only.
proc extract_corners {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Detailed route of a stage, fillers, checks, the stage's database, and
# timing on extracted wires
# A route with violations is kept for inspection under another name, so
# that make does not take it for a finished stage. The database is written
# before the extraction, because extraction drops the router's patches.
proc route_in_detail {stage} {
    set reports $::level_dir/reports
    detailed_route \
        -output_drc           $reports/$stage.drc.rpt \
        -output_maze          $reports/$stage.maze.log \
        -drc_report_iter_step 1  \
        -droute_end_iter      $::env(ROUTE_ITERATIONS) \
        -verbose 1

    # Filler cells
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect

    # Checks
    check_antennas -report_file $reports/$stage.antenna.rpt
    set violations [detailed_route_num_drvs]
    utl::info FLW 114 "Detailed route ends with $violations violations."
    if {$violations > 0} {
        write_db $::level_dir/${stage}_failed.odb
        error "$violations routing violations remain, see $reports/$stage.drc.rpt"
    }
    save_stage $stage

    # Timing on extracted wires
    extract_corners $::level_dir/$stage.spef
    report_clock_tree $stage
    report_timing_stage $stage
}
