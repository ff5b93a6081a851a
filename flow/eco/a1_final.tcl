# ============================================================================
# a1_final.tcl : revision A1 routes, checks and final views
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]
source $flow_dir/common/route_procs.tcl
source $flow_dir/eco/eco_procs.tcl

file delete $level_dir/6_final.odb
read_db $level_dir/6_eco_patch.odb
read_constraints
apply_settings
set block [ord::get_db_block]

# Wires of the touched nets: what each keeps from A0 and its new routes
set plan [eco_read_plan $level_dir/6_eco_plan.txt]
set plan [eco_add_reroutes $plan $level_dir/6_eco_reroute.txt [file rootname $::env(A0_ODB)].def]
set routed [dict keys [dict filter $plan script {name item} {expr {[llength [lindex $item 1]] >= 2}}]]
set routes [eco_def_routes $level_dir/6_eco_route.def $routed]
set kept 0
set new_boxes {}
set duplicates 0
dict for {name item} $plan {
    lassign $item chunks route
    incr kept [llength $chunks]
    if {$name in $routed} {
        # A new via whose cut overlaps a kept via's cut of the same net is
        # left out, since the two cuts short (Cut Short on V1 in the
        # thirteenth pass's A1 top, where the router put its own via on a
        # kept one at the same pin). The new wire still lands on the kept
        # via's enclosure there.
        set kept_cuts {}
        if {[llength $chunks] > 0} {
            foreach element [eco_route_elements [eco_route_text $chunks]] {
                foreach box [lindex $element 1] {
                    if {[string match V* [lindex $box 0]]} {
                        lappend kept_cuts $box
                    }
                }
            }
        }
        foreach element [eco_route_elements [dict get $routes [string map {\\ {}} $name]]] {
            if {![lindex $element 2] && [eco_cuts_overlap [lindex $element 1] $kept_cuts]} {
                incr duplicates
                continue
            }
            lappend chunks [lindex $element 0]
            lappend new_boxes {*}[lindex $element 1]
        }
    }
    if {[llength $chunks] > 0} {
        eco_wire_from_def [eco_net $name] [eco_route_text $chunks]
    }
}
utl::info FLW 149 "A1: [dict size $plan] touched nets wired, [llength $routed] of them routed in the window, $kept A0 routing elements kept."
utl::info FLW 170 "A1: $duplicates new vias on the cut of a kept via left out."

# M2 patches drawn at kept vias (eco_keep_plan), which no round of the
# window route changes: a marker there, and on no new route, stops the
# stage with an error, since another round would not move it
set patch_boxes {}
set handle [open $level_dir/6_eco_patches.txt]
foreach line [split [string trim [read $handle]] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 2} {
        error "ECO: unparsed line in $level_dir/6_eco_patches.txt: $line"
    }
    foreach element [eco_route_elements [eco_route_text [list [lindex $line 1]]]] {
        lappend patch_boxes {*}[lindex $element 1]
    }
}
close $handle

# Rule check of the new routes
# The window route holds the other nets as special wires, against which
# the router checks spacing but not the corner rule of M2 and M3, so the
# finished wiring is checked here with every net as it is. A marker counts
# where it touches a new route, and a short between two nets anywhere; the
# others stand in A0 as well. A marker that names a held signal net, or
# a touched one that keeps its A0 wiring with nothing to join (a spare's
# tie), puts that net on the list to route again in the next round
# (eco_add_reroutes); any other marker that counts, or
# one whose held net was routed again already, is blocked on its layer
# for another round of the window route.
set reports $level_dir/reports
file mkdir $reports
set handle [open $level_dir/6_eco_window.txt]
set window [string trim [read $handle]]
close $handle
if {[llength $window] == 4} {
    drt::check_drc -box $window -output_file $reports/6_eco_check.rpt -marker_name a1_check
    set handle [open $reports/6_eco_check.rpt]
    set text [read $handle]
    close $handle
    set markers  [eco_marker_nets $text]
    # Nets that the window routes already; a touched net with nothing to
    # join (a spare's tie, whose wiring is kept) may be routed again
    set listed   [lmap name [concat $routed [eco_reroute_names $level_dir/6_eco_reroute.txt]] {string map {\\ {}} $name}]
    set total    0
    set own      {}
    set reroute  {}
    foreach marker $markers {
        lassign $marker box names type
        incr total
        if {[eco_boxes_touch [list $box] $patch_boxes] && ![eco_boxes_touch [list $box] $new_boxes]} {
            error "ECO: a rule marker ($type) at an M2 patch of a kept via, between [join [lsort -unique $names] { and }] ($reports/6_eco_check.rpt), which no routing round changes"
        }
        if {![eco_boxes_touch [list $box] $new_boxes]} {
            # A short between two nets did not stand in A0, whose sign-off
            # traced every net, even away from the new routes: kept wiring
            # can meet there once pins change nets. It is blocked as well,
            # so that the route fails after its rounds if it stays.
            if {$type ne "Short" || [llength [lsort -unique $names]] < 2} {
                continue
            }
            utl::warn FLW 165 "A1: a short between [join [lsort -unique $names] { and }] away from the new routes."
            lappend own $box
            continue
        }
        set held {}
        foreach name $names {
            set plain [string map {\\ {}} $name]
            if {$plain in $listed || [string match *_a0_kept $plain] || [string match *_a1_open $plain]} {
                continue
            }
            set net [$block findNet $plain]
            if {$net eq "NULL"} {
                set net [$block findNet $name]
            }
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
                continue
            }
            lappend held [$net getName]
        }
        if {[llength $held] > 0} {
            lappend reroute {*}$held
        } else {
            lappend own $box
        }
    }
    set reroute [lsort -unique $reroute]
    utl::info FLW 153 "A1: $total rule markers in the window, [expr {[llength $own] + [llength $reroute]}] of them on the new routes."
    if {[llength $reroute] > 0} {
        set handle [open $level_dir/6_eco_reroute.txt a]
        puts $handle [join $reroute \n]
        close $handle
        utl::warn FLW 160 "A1: the new routes break rules beside held nets [join $reroute {, }] ($reports/6_eco_check.rpt), which the next round routes again."
    }
    if {[llength $own] > 0} {
        set handle [open $level_dir/6_eco_blocked.txt a]
        puts $handle [join $own \n]
        close $handle
        utl::warn FLW 156 "A1: the new routes break rules ($reports/6_eco_check.rpt), blocked for the next round."
    }
    if {[llength $own] > 0 || [llength $reroute] > 0} {
        exit
    }
}

# Checks and final views
# The fillers stay in their A0 places, since they are part of the base
# layers. a1.tcl checked every cell's master and place after the patch,
# and nothing here moves a cell.
check_antennas -report_file $reports/6_final.antenna.rpt
global_connect
check_supplies
save_stage 6_final
write_def $level_dir/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $level_dir/6_final.v
write_sdc $level_dir/6_final.sdc

# Extracted timing
extract_corners $level_dir/6_final.spef
report_clock_tree 6_final
report_timing_stage 6_final
