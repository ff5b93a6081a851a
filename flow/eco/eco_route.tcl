# ============================================================================
# eco_route.tcl : detailed route of the touched nets in a window
# ============================================================================

# A scratch session on the patched database. Only the cells in the window
# around the touched nets stay, and every other net is held, so the router
# works on a few nets in a small area. On the whole lane, with the other
# nets' wires in place, it took 22 GB and was still routing after half an
# hour. The routes are handed on as DEF routing statements.
set ::clock_tree_built 1
source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]
source $flow_dir/eco/eco_procs.tcl

read_db $level_dir/6_eco_patch.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# Marks that keep the spares and their ties whole in the flow are lifted
# here, since this database is thrown away.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Nets with pins to join are routed. The wiring that such a net keeps
# from A0 is held on a net of its own here, so that the router keeps its
# spacing to it, and joins it only through the pin that the plan names.
# Nets with nothing to join are held with the rest.
set plan [eco_read_plan $level_dir/6_eco_plan.txt]
set plan [eco_add_reroutes $plan $level_dir/6_eco_reroute.txt [file rootname $::env(A0_ODB)].def]
dict for {name item} $plan {
    lassign $item kept route
    set net [eco_net $name]
    if {[llength $route] < 2} {
        if {[llength $kept] > 0} {
            eco_wire_from_def $net [eco_route_text $kept]
        }
        continue
    }
    dict set ::eco_touched $name $net
    foreach iterm [$net getITerms] {
        if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] ni $route} {
            $iterm disconnect
        }
    }
    if {[llength $kept] > 0} {
        eco_wire_from_def [odb::dbNet_create $block "[string map {\\ {}} $name]_a0_kept"] [eco_route_text $kept]
    }
}
utl::info FLW 152 "[dict size $::eco_touched] of [dict size $plan] touched nets to route."

if {[dict size $::eco_touched] == 0} {
    write_def $level_dir/6_eco_route.def
    exit
}

# Window and held nets
set window [eco_window 5.0]
utl::info FLW 148 [format "Window (%.2f %.2f) to (%.2f %.2f) um." {*}[lmap value $window {microns $value}]]
set handle [open $level_dir/6_eco_window.txt w]
puts $handle $window
close $handle
eco_hold_nets $window

# Sites that earlier rounds left wrong
# A new V1 via must have its M1 enclosure inside the pin, since an
# enclosure that reaches past the pin (up to 11 nm at a pin end or on an
# arm 18 nm wide) changes M1. The router's own via-in-pin rule still left
# such vias, so each one found is blocked on V1 and the window is routed
# again. The markers of violations that the router leaves, and those of
# the rule check in a1_final.tcl that touch a new route, are blocked in
# the same way.
set blocked_file $level_dir/6_eco_blocked.txt
set blocked {}
if {[file exists $blocked_file]} {
    set handle [open $blocked_file]
    set blocked [split [string trim [read $handle]] \n]
    close $handle
}
set tech [[ord::get_db] getTech]
foreach site $blocked {
    lassign $site layer x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
utl::info FLW 154 "[llength $blocked] sites blocked."

# Detailed route
# The signal layers set above hold the router's bottom layer at M2. A
# window that has not converged in 24 iterations has its markers blocked
# and is routed again, which is quicker than running on to the flow's 64.
set reports $level_dir/reports
file mkdir $reports
detailed_route \
    -output_drc              $reports/6_eco_route.drc.rpt \
    -droute_end_iter         [expr {min($::env(ROUTE_ITERATIONS), 24)}] \
    -via_in_pin_bottom_layer M1 \
    -via_in_pin_top_layer    M1 \
    -verbose 1
set violations [detailed_route_num_drvs]
utl::info FLW 142 "A1 detailed route ends with $violations violations."

# Violations the router leaves
# The kept wiring stands on a net of its own here, so the router reports
# spacing between two parts of one net; and a route may draw a marker on
# a site that an earlier round blocked. Neither exists in the finished
# wiring, which the rule check of a1_final.tcl judges with every net as
# it is, so such markers are not blocked again: blocking them only drew
# new markers beside the blocks (3, 4, 15 and 37 violations in four
# rounds at the top). Every other marker is blocked for the next round.
set report {}
if {[file exists $reports/6_eco_route.drc.rpt]} {
    set handle [open $reports/6_eco_route.drc.rpt]
    set report [read $handle]
    close $handle
}
set entries [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report]
if {[llength $entries] / 7 != $violations} {
    error "ECO: $violations violations, but [expr {[llength $entries] / 7}] markers read from $reports/6_eco_route.drc.rpt"
}
set own_net 0
set on_block 0
set to_block {}
foreach {match sources x0 y0 x1 y1 layer} $entries {
    set nets [regexp -all -inline {net:(\S+)} $sources]
    set nets [lsort -unique [lmap {match name} $nets {set name}]]
    if {[llength $nets] == 2 && ("[lindex $nets 0]_a0_kept" eq [lindex $nets 1]
                                 || "[lindex $nets 1]_a0_kept" eq [lindex $nets 0])} {
        incr own_net
    } elseif {[string match *obstruction:* $sources] && [llength $nets] <= 1} {
        incr on_block
    } else {
        lappend to_block [list $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    }
}
if {[llength $to_block] > 0} {
    set handle [open $blocked_file a]
    puts $handle [join [lsort -unique $to_block] \n]
    close $handle
    utl::warn FLW 157 "$violations routing violations remain ($reports/6_eco_route.drc.rpt), [llength [lsort -unique $to_block]] sites blocked for the next round."
    exit
}
if {$violations > 0} {
    utl::warn FLW 158 "$violations violations lie between a net and its own kept wiring ($own_net) or on a blocked site ($on_block); the joined wiring is checked in a1_final.tcl."
}

# New vias off their pins
set off {}
dict for {name net} $::eco_touched {
    lappend off {*}[eco_vias_off_pins $net]
}
if {[llength $off] > 0} {
    set handle [open $blocked_file a]
    foreach site $off {
        lassign $site x y
        puts $handle [list V1 [expr {$x - 9}] [expr {$y - 9}] [expr {$x + 9}] [expr {$y + 9}]]
    }
    close $handle
    utl::warn FLW 155 "[llength $off] new V1 vias reach past their pins: [join $off {, }]; blocked for the next round."
    exit
}
write_def $level_dir/6_eco_route.def
