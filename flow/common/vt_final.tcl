# ============================================================================
# vt_final.tcl : threshold voltage swap on the final wires
# ============================================================================
#
# The routed database, on its own extracted wires, takes the SLVT twins of
# the cells on paths within the margin of a setup miss (vt_swap.tcl). A
# twin keeps outline, pins and metal, so no wire changes. The lane's ECO
# stage met setup by 6.7 ps after its swap on estimated wires for its new
# buffers, and missed by 24.9 ps once they were routed.

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/route_procs.tcl
source $flow_dir/common/vt_swap.tcl

# LVT twin of an SLVT master, or an empty string
proc lvt_twin {master} {
    if {![regexp {^(.*_ASAP7_75t_)SL$} [$master getName] -> stem]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${stem}L]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]
        || [$twin getHeight] != [$master getHeight]} {
        return ""
    }
    return $twin
}

# Worst setup slack through the output pins of a cell, in ps
proc output_setup_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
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

# Cells of the data paths with less than margin ps of hold slack
proc hold_path_cells {margin count} {
    set cells {}
    set paths [find_timing_paths -path_delay min -group_path_count $count \
                   -endpoint_path_count 1 -slack_max $margin]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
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

# Rounds of swaps from SLVT to LVT on paths under the hold margin. A swap
# that brings the setup slack through the cell's outputs below the setup
# margin, and below what it was, is taken back.
proc swap_vt_for_hold {hold_margin setup_margin rounds} {
    set swapped 0
    set undone  0
    set keep    [reference_cells]
    for {set round 0} {$round < $rounds} {incr round} {
        lassign [hold_path_cells $hold_margin 2000] path_count cells
        set changes {}
        foreach item $cells {
            lassign $item cell inst
            set master [$inst getMaster]
            set twin   [lvt_twin $master]
            if {$twin eq "" || [string match spare_* [$inst getName]]
                || [dict exists $keep [get_full_name $cell]]} {
                continue
            }
            lappend changes $cell $inst $master $twin [output_setup_slack $inst]
        }
        if {[llength $changes] == 0} {
            break
        }
        foreach {cell inst master twin setup} $changes {
            swap_master $cell $twin
        }
        set kept 0
        foreach {cell inst master twin setup} $changes {
            set after [output_setup_slack $inst]
            if {$after < $setup_margin && $after < $setup} {
                swap_master $cell $master
                incr undone
            } else {
                incr kept
            }
        }
        incr swapped $kept
        utl::info FLW 168 [format "Hold swap round %d: %d paths under %.1f ps, %d cells to LVT, %d taken back for setup" \
            $round $path_count $hold_margin $kept [expr {[llength $changes] / 5 - $kept}]]
        if {$kept == 0} {
            break
        }
    }
    utl::info FLW 169 "Hold swap: $swapped cells to LVT, $undone taken back."
    return $swapped
}

load_stage $::env(VT_SOURCE)
foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/$::env(VT_SOURCE).spef
}
report_timing_stage 5_4_vt_before

# The wires are read again after the swaps, since replace_cell and a swap
# taken back left the timer's worst slack stale (-1171 ps on the packer,
# where every reported path met).
swap_vt_by_slack $::env(ECO_SETUP_MARGIN) $::env(HOLD_MARGIN) 4

# Hold by threshold voltage
# A level with VT_HOLD_MARGIN set moves the SLVT cells of paths under that
# hold margin back to LVT, since the hold buffers of the ECO stage lose
# their margin once every wire is routed again: the packer's hold repair to
# 14 ps on estimated wires ended at +2.8 ps at FF on the routed wires, at
# a data input of a reorder SRAM whose path held five SLVT cells.
if {$::env(VT_HOLD_MARGIN) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $level_dir/$::env(VT_SOURCE).spef
    }
    swap_vt_for_hold $::env(VT_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) 4
}
foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/$::env(VT_SOURCE).spef
}
report_timing_stage 5_4_vt
save_stage 5_4_vt
