# ============================================================================
# vt_swap.tcl : setup repair on a routed database by threshold voltage
# ============================================================================
#
# Each cell on a path that misses setup at the slow corner takes its SLVT
# twin, whose outline, pins and metal are those of its LVT or RVT master,
# so that no cell moves and no wire changes. A swap that brings the hold
# slack through the cell's outputs below the hold margin, and below what it
# was, is taken back. The repair needs no resizer: setup repair by
# repair_timing stopped the tool on the routed top (signal 11).

# SLVT twin of a master, or an empty string
proc slvt_twin {master} {
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]
        || [$twin getHeight] != [$master getHeight]} {
        return ""
    }
    return $twin
}

# A cell's master changed through the timer, so that timing follows
proc swap_master {cell master} {
    replace_cell $cell [lindex [get_lib_cells */[$master getName]] 0]
}

# Worst hold slack through the output pins of a cell, in ps
proc output_hold_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Cells of the data paths that miss setup by more than -margin ps
proc setup_path_cells {margin count} {
    set cells {}
    set paths [find_timing_paths -path_delay max -group_path_count $count \
                   -endpoint_path_count 1 -slack_max $margin]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin  [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set inst [sta::sta_to_db_inst $cell]
            if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
                dict set cells [$inst getName] [list $cell $inst]
            }
        }
    }
    return [list [llength $paths] [dict values $cells]]
}

# Cells of the port delays' reference pins
# replace_cell rebuilds a cell's pins, and a port delay whose reference pin
# goes with them leaves the timer's worst slack wrong: on the packer one
# such swap gave -1171 ps while every reported path met.
proc reference_cells {} {
    set cells {}
    foreach key [array names ::clock_arrival::chosen] {
        set label [lindex [split $key ,] 1]
        dict set cells [file dirname $label] 1
    }
    return $cells
}

# Rounds of swaps until no path misses or no cell is left to swap
proc swap_vt_by_slack {margin hold_margin rounds} {
    set swapped 0
    set undone  0
    set keep    [reference_cells]
    for {set round 0} {$round < $rounds} {incr round} {
        lassign [setup_path_cells $margin 2000] path_count cells
        set changes {}
        foreach item $cells {
            lassign $item cell inst
            set master [$inst getMaster]
            set twin   [slvt_twin $master]
            if {$twin eq "" || [string match spare_* [$inst getName]]
                || [dict exists $keep [get_full_name $cell]]} {
                continue
            }
            lappend changes $cell $inst $master $twin [output_hold_slack $inst]
        }
        if {[llength $changes] == 0} {
            break
        }
        foreach {cell inst master twin hold} $changes {
            swap_master $cell $twin
        }
        set kept 0
        foreach {cell inst master twin hold} $changes {
            set after [output_hold_slack $inst]
            if {$after < $hold_margin && $after < $hold} {
                swap_master $cell $master
                incr undone
            } else {
                incr kept
            }
        }
        incr swapped $kept
        utl::info FLW 140 [format "Vt swap round %d: %d paths under %.1f ps, %d cells to SLVT, %d taken back for hold" \
            $round $path_count $margin $kept [expr {[llength $changes] / 5 - $kept}]]
        if {$kept == 0} {
            break
        }
    }
    utl::info FLW 141 "Vt swap: $swapped cells to SLVT, $undone taken back."
    return $swapped
}
