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
set routed [dict keys [dict filter $plan script {name item} {expr {[llength [lindex $item 1]] >= 2}}]]
set routes [eco_def_routes $level_dir/6_eco_route.def $routed]
set kept 0
set new_boxes {}
dict for {name item} $plan {
    lassign $item chunks route
    incr kept [llength $chunks]
    if {$name in $routed} {
        foreach element [eco_route_elements [dict get $routes [string map {\\ {}} $name]]] {
            lappend chunks [lindex $element 0]
            lappend new_boxes {*}[lindex $element 1]
        }
    }
    if {[llength $chunks] > 0} {
        eco_wire_from_def [eco_net $name] [eco_route_text $chunks]
    }
}
utl::info FLW 149 "A1: [dict size $plan] touched nets wired, [llength $routed] of them routed in the window, $kept A0 routing elements kept."

# Rule check of the new routes
# The window route holds the other nets as special wires, against which
# the router checks spacing but not the corner rule of M2 and M3, so the
# finished wiring is checked here with every net as it is. A marker counts
# where it touches a new route; the others stand in A0 as well. Each one
# that counts is blocked on its layer for another round of the window
# route.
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
    set markers [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
    set total 0
    set own   {}
    foreach {match x0 y0 x1 y1 layer} $markers {
        incr total
        set box [list $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
        if {[eco_boxes_touch [list $box] $new_boxes]} {
            lappend own $box
        }
    }
    utl::info FLW 153 "A1: $total rule markers in the window, [llength $own] of them on the new routes."
    if {[llength $own] > 0} {
        set handle [open $level_dir/6_eco_blocked.txt a]
        puts $handle [join $own \n]
        close $handle
        utl::warn FLW 156 "A1: the new routes break rules ($reports/6_eco_check.rpt), blocked for the next round."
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
