# ============================================================================
# eco_procs.tcl : patch netlist onto spare cells of a routed database
# ============================================================================

set ::eco_touched [dict create]
set ::eco_used    {}
set ::eco_gates   0
set ::eco_flops   0
set ::eco_clashes {}
set ::eco_avoid   {}

proc eco_touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::eco_touched [$net getName] $net
    }
}

# The database escapes the brackets of a bit of a flattened bus.
proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "ECO: no net $name in the A0 database"
    }
    return $net
}

# Centre of the placed pins of some nets, in database units
proc eco_centre_of_nets {nets} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "ECO: the nets [lmap net $nets {$net getName}] have no placed pins"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Free spare nearest to a point
# A spare is free while every input but clock and scan is still on its
# cluster's tie net. A flop of the patch takes a spare scan flop.
proc eco_spare {master centre} {
    lassign $centre centre_x centre_y
    set pattern $master
    if {[string match DFFHQN* $master]} {
        set pattern SDFH*
    }
    set best     ""
    set distance 1e30
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || $name in $::eco_used || $name in $::eco_avoid
            || ![string match $pattern [[$inst getMaster] getName]]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![string match spare_*_tie_lo [$net getName]]} {
                    set free 0
                }
            }
        }
        if {!$free} {
            continue
        }
        set box  [$inst getBBox]
        set span [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $centre_x, \
                              ([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
        if {$span < $distance} {
            set distance $span
            set best     $inst
        }
    }
    if {$best eq ""} {
        error "ECO: no free spare $pattern left"
    }
    lappend ::eco_used [$best getName]
    $best setDoNotTouch 0
    utl::info FLW 140 [format "%s takes %s (%s), %.1f um from its place" $master [$best getName] \
        [[$best getMaster] getName] [microns $distance]]
    return $best
}

# Moves a pin onto a net; both nets are routed again
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    eco_touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
}

# Master, place and orientation of every instance
proc eco_cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

# ----------------------------------------------------------------------------
# Patch netlist
# ----------------------------------------------------------------------------

# Ports and cells of a Yosys netlist of one module, written with
# write_verilog -noattr -noexpr
proc eco_read_netlist {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {[regexp {\massign\M} $text]} {
        error "ECO: $path joins signals by assign, which no spare can carry"
    }
    set ports [dict create]
    foreach {match direction name} [regexp -all -inline -line {^\s*(input|output)\s+(\S+)\s*;} $text] {
        dict set ports [string trimleft $name \\] $direction
    }
    set cells {}
    foreach {match master name body} [regexp -all -inline {\n\s*(\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
        if {$master eq "module"} {
            continue
        }
        set pins [dict create]
        foreach {pin_match pin signal} [regexp -all -inline {\.(\w+)\s*\(\s*(\S+)\s*\)} $body] {
            dict set pins $pin [string trimleft $signal \\]
        }
        lappend cells [list $master [string trimleft $name \\] $pins]
    }
    return [list $ports $cells]
}

# Output pin of a spare master
proc eco_output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getMTerm] getName]
        }
    }
    error "ECO: [$inst getName] has no output"
}

# Inputs of a patch cell that the patch drives: all but clock and scan
proc eco_cell_inputs {pins} {
    return [dict filter $pins script {pin signal} {expr {$pin ni {Y QN CLK SE SI}}}]
}

# One patch netlist on its A0 nets
# A port maps to an A0 net: an input is read there, and an output takes
# over the net from its driver inside the patched instance. An output may
# instead move A0 pins onto itself (a register's D). A flop of the patch
# takes a spare scan flop, which keeps its clock leaf, scan chain and the
# net of its QN; its D is connected once the gates in front of it are.
proc eco_apply_instance {netlist instance port_nets pin_moves} {
    set block [ord::get_db_block]
    lassign [eco_read_netlist $netlist] ports cells

    # Signals of the patch
    set signals [dict create]
    set ready {}
    dict for {port direction} $ports {
        if {[dict exists $pin_moves $port]} {
            continue
        }
        if {![dict exists $port_nets $port]} {
            error "ECO: port $port of $netlist has no A0 net on $instance"
        }
        if {[dict get $port_nets $port] eq "-"} {
            continue
        }
        set net [eco_net [dict get $port_nets $port]]
        dict set signals $port $net
        if {$direction ne "output"} {
            lappend ready $port
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {![string match $instance/* [$driver getName]]} {
                error "ECO: [$net getName] is driven by [$driver getName], outside $instance"
            }
            utl::info FLW 143 "[$driver getName] ([[$driver getMaster] getName]) no longer drives [$net getName]."
            eco_touch $net
            $iterm disconnect
        }
    }
    set centre [eco_centre_of_nets [lmap port $ready {dict get $signals $port}]]

    # Flops first, since the gates read them
    set flops {}
    set gates {}
    foreach cell $cells {
        lassign $cell master name pins
        if {[dict exists $pins QN]} {
            set spare [eco_spare $master $centre]
            set net [[$spare findITerm QN] getNet]
            if {$net eq "NULL"} {
                error "ECO: spare flop [$spare getName] has no QN net"
            }
            dict set signals [dict get $pins QN] $net
            lappend ready [dict get $pins QN]
            eco_touch $net
            lappend flops [list $spare $pins]
            incr ::eco_flops
        } else {
            lappend gates $cell
        }
    }

    # Gates in order from the inputs
    set pending $gates
    while {[llength $pending] > 0} {
        set waiting {}
        foreach cell $pending {
            lassign $cell master name pins
            set inputs [eco_cell_inputs $pins]
            set known 1
            set nets {}
            dict for {pin signal} $inputs {
                if {$signal ni $ready} {
                    set known 0
                    break
                }
                lappend nets [dict get $signals $signal]
            }
            if {!$known} {
                lappend waiting $cell
                continue
            }
            set result [dict get $pins Y]
            if {[dict exists $signals $result]} {
                lappend nets [dict get $signals $result]
            }
            # A master named MASTER__TIED_SOURCE is a spare with its pin
            # TIED on the net of its pin SOURCE.
            set tied {}
            if {[regexp {^(.*)__(\w+)_(\w+)$} $master -> master tied source]} {
                dict set inputs $tied [dict get $inputs $source]
            }
            set spare [eco_spare $master [eco_centre_of_nets $nets]]
            dict for {pin signal} $inputs {
                eco_connect $spare $pin [dict get $signals $signal]
            }
            if {![dict exists $signals $result]} {
                dict set signals $result [odb::dbNet_create $block "$instance/a1_[string trimleft $result _]"]
            }
            eco_connect $spare [eco_output_pin $spare] [dict get $signals $result]
            lappend ready $result
            incr ::eco_gates
        }
        if {[llength $waiting] == [llength $pending]} {
            error "ECO: cells of $netlist wait on signals that nothing drives: [lmap cell $waiting {lindex $cell 1}]"
        }
        set pending $waiting
    }

    # Flop inputs
    foreach flop $flops {
        lassign $flop spare pins
        dict for {pin signal} [eco_cell_inputs $pins] {
            if {$signal ni $ready} {
                error "ECO: [$spare getName] pin $pin reads $signal, which the patch does not drive"
            }
            eco_connect $spare $pin [dict get $signals $signal]
        }
    }

    # Outputs
    dict for {port direction} $ports {
        if {$direction ne "output"} {
            continue
        }
        if {$port ni $ready} {
            error "ECO: output $port of $netlist is not driven by the patch"
        }
        if {[dict exists $pin_moves $port]} {
            foreach move [dict get $pin_moves $port] {
                lassign $move inst_name pin
                set inst [[ord::get_db_block] findInst $inst_name]
                if {$inst eq "NULL"} {
                    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
                }
                if {$inst eq "NULL"} {
                    error "ECO: no instance $inst_name in the A0 database"
                }
                utl::info FLW 146 "$inst_name/$pin moves to the patch's $port."
                eco_connect $inst $pin [dict get $signals $port]
            }
        }
    }
}

# Every instance of the patch map
proc eco_apply_patch {patch_dir} {
    set handle [open $patch_dir/patch.map]
    set lines [split [read $handle] \n]
    close $handle
    set instances {}
    foreach line $lines {
        switch [lindex $line 0] {
            instance {
                lappend instances [list [lindex $line 1] [lindex $line 2] [dict create] [dict create]]
            }
            port {
                set last [lindex $instances end]
                lset instances end 2 [dict replace [lindex $last 2] [lindex $line 1] [lindex $line 2]]
            }
            pin {
                set last [lindex $instances end]
                set moves [lindex $last 3]
                dict lappend moves [lindex $line 1] [lrange $line 2 3]
                lset instances end 3 $moves
            }
        }
    }
    if {[llength $instances] == 0} {
        error "ECO: $patch_dir/patch.map names no instance"
    }
    foreach item $instances {
        lassign $item module instance port_nets pin_moves
        utl::info FLW 144 "A1 patch of $module on $instance"
        eco_apply_instance $patch_dir/$module.v $instance $port_nets $pin_moves
    }
}

# ----------------------------------------------------------------------------
# Routing of the touched nets alone
# ----------------------------------------------------------------------------

# Box around the touched nets' pins and guides, with a margin, in
# database units
proc eco_window {margin} {
    set boxes {}
    dict for {name net} $::eco_touched {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $boxes] == 0} {
        error "ECO: the touched nets have no pins or guides"
    }
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set margin [dbu $margin]
    return [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
                 [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
}

proc eco_overlaps {box window} {
    lassign $window x_min y_min x_max y_max
    return [expr {[$box xMax] >= $x_min && [$box xMin] <= $x_max
                  && [$box yMax] >= $y_min && [$box yMin] <= $y_max}]
}

# Every other signal net is held in the scratch session: its wire and
# guides are set aside, its pins are left unconnected, and its shapes in
# the window stand in as special wires, which the router keeps clear of
# and never moves. The router then works on the touched nets alone. With
# the pins left on special nets, the router stopped on a segmentation
# fault while it wrote the access points back.
proc eco_hold_nets {window} {
    set ::eco_held [dict create]
    set shapes 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $::eco_touched [$net getName]]} {
            continue
        }
        dict set ::eco_held [$net getName] [$net getWire]
        incr shapes [eco_special_from_wire $net $window]
        $net clearGuides
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        $net setSpecial
    }
    utl::info FLW 147 "[dict size $::eco_held] nets held, $shapes of their shapes in the window kept as special wires."
}

# Moves the shapes of a net's wire that reach into a window (every shape
# for an empty window) to a special wire of the same net
proc eco_special_from_wire {net window} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set path   [odb::dbWirePath]
    set shape  [odb::dbWirePathShape]
    set swire  ""
    set shapes 0
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[llength $window] > 0 && ![eco_overlaps $box $window]} {
                continue
            }
            if {$swire eq ""} {
                set swire [odb::dbSWire_create $net ROUTED]
            }
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getVia]
                }
                lassign [$box getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
    }
    $wire detach
    return $shapes
}

# ----------------------------------------------------------------------------
# Wires between sessions
# ----------------------------------------------------------------------------

# Statements of some nets in a DEF, connections and routing, as a
# dictionary by net name
proc eco_def_nets {def names} {
    set names [lmap name $names {string map {\\ {}} $name}]
    set handle [open $def]
    set statements [dict create]
    set inside 0
    set current ""
    while {[gets $handle line] >= 0} {
        if {!$inside} {
            set inside [regexp {^NETS } $line]
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)(.*)$} $line -> name rest]} {
            set name [string map {\\ {}} $name]
            set current [expr {$name in $names ? $name : ""}]
            if {$current ne ""} {
                dict set statements $current $rest
            }
            continue
        }
        if {$current ne ""} {
            dict append statements $current " $line"
        }
    }
    close $handle
    return $statements
}

# Routing statements of some nets in a DEF, each of which must be routed
proc eco_def_routes {def names} {
    set routes [eco_def_nets $def $names]
    foreach name [lmap name $names {string map {\\ {}} $name}] {
        if {![dict exists $routes $name] || ![regexp {ROUTED} [dict get $routes $name]]} {
            error "ECO: $def holds no route of $name"
        }
    }
    return $routes
}

# Builds a net's wire from its DEF routing statement
proc eco_wire_from_def {net text} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    regsub {^.*?\+ ROUTED} $text "NEW" text
    regsub {;.*$} $text "" text
    set text [string map {( " ( " ) " ) "} $text]
    set tokens [regexp -all -inline {\S+} $text]
    set index 0
    set x ""
    set y ""
    while {$index < [llength $tokens]} {
        set token [lindex $tokens $index]
        incr index
        switch -- $token {
            NEW {
                set layer [$tech findLayer [lindex $tokens $index]]
                incr index
                if {$layer eq "NULL"} {
                    error "ECO: unknown layer in the route of [$net getName]"
                }
                $encoder newPath $layer ROUTED
                set first 1
            }
            ( {
                set values {}
                while {[lindex $tokens $index] ne ")"} {
                    lappend values [lindex $tokens $index]
                    incr index
                }
                incr index
                if {[lindex $values 0] ne "*"} {
                    set x [lindex $values 0]
                }
                if {[lindex $values 1] ne "*"} {
                    set y [lindex $values 1]
                }
                if {[llength $values] == 3} {
                    $encoder addPoint $x $y [lindex $values 2]
                } else {
                    $encoder addPoint $x $y
                }
            }
            RECT {
                set values [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]]
                incr index 6
                $encoder addRect {*}$values
            }
            MASK - STYLE - TAPERRULE {
                error "ECO: the route of [$net getName] has $token, which this copy does not carry"
            }
            TAPER - VIRTUAL {
                error "ECO: the route of [$net getName] has $token, which this copy does not carry"
            }
            default {
                set via [$tech findVia $token]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    set via [$block findVia $token]
                    if {$via eq "NULL"} {
                        error "ECO: via $token of [$net getName] is missing"
                    }
                    $encoder addVia $via
                }
            }
        }
    }
    $encoder end
}

# ----------------------------------------------------------------------------
# A0 wiring kept through the patch
# ----------------------------------------------------------------------------

# Elements of a DEF routing statement, one for each NEW, each as its text,
# its boxes {layer x0 y0 x1 y1}, whether it is a segment, and its lines
# {layer x0 y0 x1 y1}: a segment's centre line, and a point for a via on
# each of its layers or for a patch. A segment reaches half its width past
# its end points unless the point gives its own extension. Elements join
# where an end of one's line lies on the other's, as the extraction joins
# them.
proc eco_route_elements {text} {
    set tech [[ord::get_db] getTech]
    if {![regsub {^.*?\+ ROUTED} $text "NEW" text]} {
        return {}
    }
    regsub {;.*$} $text "" text
    set elements {}
    foreach chunk [lrange [split [string map {NEW \x01} $text] \x01] 1 end] {
        set chunk [string trim $chunk]
        set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $chunk]]
        set layer [$tech findLayer [lindex $tokens 0]]
        if {$layer eq "NULL"} {
            error "ECO: unknown layer in the routing element $chunk"
        }
        set half [expr {[$layer getWidth] / 2}]
        set points {}
        set boxes  {}
        set nodes  {}
        set x ""
        set y ""
        set index 1
        while {$index < [llength $tokens]} {
            set token [lindex $tokens $index]
            incr index
            if {$token eq "("} {
                set values {}
                while {[lindex $tokens $index] ne ")"} {
                    lappend values [lindex $tokens $index]
                    incr index
                }
                incr index
                if {[lindex $values 0] ne "*"} {
                    set x [lindex $values 0]
                }
                if {[lindex $values 1] ne "*"} {
                    set y [lindex $values 1]
                }
                lappend points [list $x $y [expr {[llength $values] == 3 ? [lindex $values 2] : $half}]]
            } elseif {$token eq "RECT"} {
                lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]] x0 y0 x1 y1
                incr index 6
                lappend boxes [list [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] \
                                   [expr {$x + $x1}] [expr {$y + $y1}]]
                lappend nodes [list [$layer getName] $x $y $x $y]
            } else {
                set via [$tech findVia $token]
                if {$via eq "NULL"} {
                    set via [[ord::get_db_block] findVia $token]
                }
                if {$via eq "NULL"} {
                    error "ECO: via $token of a routing element is missing"
                }
                foreach box [$via getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                                       [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
                lappend nodes [list [[$via getBottomLayer] getName] $x $y $x $y] \
                              [list [[$via getTopLayer] getName] $x $y $x $y]
            }
        }
        set segment 0
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            lassign $from x0 y0 extension0
            lassign $to   x1 y1 extension1
            if {$x0 > $x1 || $y0 > $y1} {
                lassign [list $x1 $y1 $extension1 $x0 $y0 $extension0] x0 y0 extension0 x1 y1 extension1
            }
            lappend nodes [list [$layer getName] $x0 $y0 $x1 $y1]
            if {$y0 == $y1} {
                lappend boxes [list [$layer getName] [expr {$x0 - $extension0}] [expr {$y0 - $half}] \
                                   [expr {$x1 + $extension1}] [expr {$y1 + $half}]]
            } else {
                lappend boxes [list [$layer getName] [expr {$x0 - $half}] [expr {$y0 - $extension0}] \
                                   [expr {$x1 + $half}] [expr {$y1 + $extension1}]]
            }
            set segment 1
        }
        lappend elements [list $chunk $boxes $segment $nodes]
    }
    return $elements
}

proc eco_route_text {chunks} {
    return "+ ROUTED [join $chunks { NEW }] ;"
}

# Lines of which an end of one lies on the other, on one layer
proc eco_lines_join {lines others} {
    foreach line $lines {
        lassign $line layer x0 y0 x1 y1
        foreach other $others {
            lassign $other other_layer a0 b0 a1 b1
            if {$layer ne $other_layer} {
                continue
            }
            foreach {x y} [list $x0 $y0 $x1 $y1] {
                if {$x >= $a0 && $x <= $a1 && $y >= $b0 && $y <= $b1} {
                    return 1
                }
            }
            foreach {x y} [list $a0 $b0 $a1 $b1] {
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Boxes that overlap or abut on one layer
proc eco_boxes_touch {boxes others} {
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        foreach other $others {
            lassign $other other_layer a0 b0 a1 b1
            if {$layer eq $other_layer && $x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
                return 1
            }
        }
    }
    return 0
}

# Shapes of a pin, as boxes
proc eco_pin_boxes {iterm} {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $boxes
}

# An element lands on a pin where it overlaps one of the pin's shapes
proc eco_lands_on {element_boxes pin_boxes} {
    foreach box $element_boxes {
        lassign $box layer x0 y0 x1 y1
        foreach pin $pin_boxes {
            lassign $pin pin_layer a0 b0 a1 b1
            if {$layer eq $pin_layer && $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                return 1
            }
        }
    }
    return 0
}

# Whether every M1 box of an element lies inside the union of the pin's
# shapes, tested cell by cell between the edges of all of them
proc eco_inside_pin {element_boxes pin_boxes} {
    set pin_boxes [lsearch -all -inline -index 0 $pin_boxes M1]
    foreach box $element_boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer ne "M1"} {
            continue
        }
        set xs [list $x0 $x1]
        set ys [list $y0 $y1]
        foreach pin $pin_boxes {
            lassign $pin - a0 b0 a1 b1
            foreach value [list $a0 $a1] {
                if {$value > $x0 && $value < $x1} {
                    lappend xs $value
                }
            }
            foreach value [list $b0 $b1] {
                if {$value > $y0 && $value < $y1} {
                    lappend ys $value
                }
            }
        }
        set xs [lsort -integer -unique $xs]
        set ys [lsort -integer -unique $ys]
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
            foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
                set x [expr {($left + $right) / 2.0}]
                set y [expr {($bottom + $top) / 2.0}]
                set covered 0
                foreach pin $pin_boxes {
                    lassign $pin - a0 b0 a1 b1
                    if {$x > $a0 && $x < $a1 && $y > $b0 && $y < $b1} {
                        set covered 1
                        break
                    }
                }
                if {!$covered} {
                    return 0
                }
            }
        }
    }
    return 1
}

# What each touched net keeps of its A0 wiring, decided before its wire is
# removed. The A0 routing elements of a net are pruned from the ends that
# led to pins it no longer has, and what is left is kept where it still
# joins two of its pins. The router then joins each other pin to the kept
# tree at one pin. A V1 via of a pin that the kept wiring loses, and whose
# M1 enclosure reaches past the pin, is kept with the vias and segments up
# to its first segment, on the pin's A1 net, so that M1 stays as in A0. A
# pin left without a net gets a net of its own for it. The plan is a
# dictionary by net name of {kept elements, pins to route}.
proc eco_keep_plan {def} {
    set block [ord::get_db_block]
    set statements [eco_def_nets $def [dict keys $::eco_touched]]
    set plan  [dict create]
    set stubs {}
    dict for {name net} $::eco_touched {
        set route [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        set key [string map {\\ {}} $name]
        if {![dict exists $statements $key]} {
            dict set plan $name [list {} $route]
            continue
        }
        set statement [dict get $statements $key]
        set elements  [eco_route_elements $statement]
        set count     [llength $elements]

        # A0 pins of the net, with their A1 nets and what lands on them
        regsub {\+ .*$} $statement "" connections
        set pins {}
        foreach {match inst_name pin_name} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $connections] {
            if {$inst_name eq "PIN"} {
                continue
            }
            set inst [$block findInst [string map {\\ {}} $inst_name]]
            if {$inst eq "NULL"} {
                set inst [$block findInst $inst_name]
            }
            set iterm [$inst findITerm $pin_name]
            set boxes [eco_pin_boxes $iterm]
            set landed {}
            for {set index 0} {$index < $count} {incr index} {
                if {[eco_lands_on [lindex $elements $index 1] $boxes]} {
                    lappend landed $index
                }
            }
            set a1_net [$iterm getNet]
            lappend pins [list $iterm $boxes $landed [expr {$a1_net ne "NULL" && [$a1_net getName] eq [$net getName]}]]
        }

        # Elements joined to each other
        set neighbours [lrepeat $count {}]
        for {set first 0} {$first < $count} {incr first} {
            for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
                if {[eco_lines_join [lindex $elements $first 3] [lindex $elements $second 3]]} {
                    lset neighbours $first [concat [lindex $neighbours $first] $second]
                    lset neighbours $second [concat [lindex $neighbours $second] $first]
                }
            }
        }

        # Elements that still join the kept pins
        # Each element that no kept pin holds is taken out in turn where the
        # kept pins stay as joined without it, which strips the branches to
        # the pins that the net lost. Patches come back where they touch
        # what is kept, since they carry the minimum area of its shapes.
        set terminals {}
        set held [lrepeat $count 0]
        foreach pin $pins {
            if {[lindex $pin 3] && [llength [lindex $pin 2]] > 0} {
                lappend terminals [lindex $pin 2]
                foreach index [lindex $pin 2] {
                    lset held $index 1
                }
            }
        }
        set alive  [lrepeat $count 1]
        set groups [eco_groups $neighbours $alive $terminals]
        for {set index 0} {$index < $count} {incr index} {
            if {[lindex $held $index]} {
                continue
            }
            lset alive $index 0
            if {[eco_groups $neighbours $alive $terminals] != $groups} {
                lset alive $index 1
            }
        }
        set lost {}
        foreach pin $pins {
            if {![lindex $pin 3]} {
                lappend lost {*}[lindex $pin 2]
            }
        }
        for {set index 0} {$index < $count} {incr index} {
            if {[lindex $alive $index] || ![string match *RECT* [lindex $elements $index 0]] || $index in $lost} {
                continue
            }
            foreach other [lindex $neighbours $index] {
                if {[lindex $alive $other]} {
                    lset alive $index 1
                    break
                }
            }
        }
        set joined {}
        foreach pin $pins {
            if {[lindex $pin 3] && [llength [lindex $pin 2]] > 0} {
                lappend joined [lindex $pin 0]
            }
        }
        set crossing 0
        foreach index $lost {
            incr crossing [lindex $alive $index]
        }
        if {$groups != 1 || [llength $joined] < 2 || $crossing > 0} {
            set alive [lrepeat $count 0]
            set joined {}
        }
        set kept {}
        for {set index 0} {$index < $count} {incr index} {
            if {[lindex $alive $index]} {
                lappend kept [lindex $elements $index 0]
            }
        }

        # Vias off their pins on the wiring that goes
        foreach pin $pins {
            lassign $pin iterm boxes landed
            foreach index $landed {
                if {[lindex $alive $index] || [eco_inside_pin [lindex $elements $index 1] $boxes]} {
                    continue
                }
                set stub  [list $index]
                set queue [list $index]
                while {[llength $queue] > 0} {
                    set queue [lassign $queue current]
                    if {$current != $index && [lindex $elements $current 2]} {
                        continue
                    }
                    foreach other [lindex $neighbours $current] {
                        if {$other ni $stub && ![lindex $alive $other]} {
                            lappend stub $other
                            lappend queue $other
                        }
                    }
                }
                set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set clash ""
                foreach other $pins {
                    if {[lindex $other 0] eq $iterm} {
                        continue
                    }
                    foreach item $stub {
                        if {$item in [lindex $other 2]} {
                            set clash "it reaches another pin"
                        }
                    }
                }
                set target [$iterm getNet]
                if {$target ne "NULL" && [$target getName] ne [$net getName]} {
                    foreach item $stub {
                        foreach other [lindex $neighbours $item] {
                            if {[lindex $alive $other]} {
                                set clash "it joins the wiring that $name keeps"
                            }
                        }
                    }
                }
                if {$clash ne ""} {
                    utl::warn FLW 150 "A1: the A0 via of $pin_name is not kept, since $clash; M1 changes there."
                    lappend ::eco_clashes [[$iterm getInst] getName]
                    continue
                }
                lappend stubs [list $iterm [lmap item [lsort -integer $stub] {lindex $elements $item 0}]]
            }
        }

        # Pins for the router: those the kept wiring lacks, and one it holds
        set missing {}
        foreach iterm [$net getITerms] {
            if {$iterm ni $joined} {
                lappend missing $iterm
            }
        }
        if {[llength $joined] > 0 && [llength $missing] > 0} {
            lappend missing [eco_nearest_iterm $joined $missing]
        } elseif {[llength $joined] > 0} {
            set missing {}
        }
        dict set plan $name [list $kept [lmap iterm $missing {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }

    # Elements that the kept vias of two pins share
    # Where one A0 segment joined the vias of two pins that go to different
    # A1 nets, each via's stub holds it, which would short the two nets.
    # The segment goes, and each via stays alone on its pin's net; M1
    # keeps the vias' enclosures.
    set owners [dict create]
    foreach stub $stubs {
        lassign $stub iterm chunks
        set target [$iterm getNet]
        set target_name [expr {$target eq "NULL" ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [$target getName]}]
        foreach chunk [lsort -unique $chunks] {
            dict lappend owners $chunk $target_name
        }
    }
    set shared {}
    dict for {chunk names} $owners {
        if {[llength [lsort -unique $names]] > 1} {
            lappend shared $chunk
        }
    }
    if {[llength $shared] > 0} {
        utl::info FLW 164 "A1: [llength $shared] A0 elements joined the kept vias of pins on different nets and go: [join $shared {, }]."
        set stubs [lmap stub $stubs {
            lassign $stub iterm chunks
            list $iterm [lmap chunk $chunks {expr {$chunk in $shared ? [continue] : $chunk}}]
        }]
    }

    # Kept vias go to their pins' A1 nets, or to a net of their own
    foreach stub $stubs {
        lassign $stub iterm chunks
        set target [$iterm getNet]
        if {$target eq "NULL"} {
            set target [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_a1_open"]
            $iterm connect $target
            dict set plan [$target getName] [list {} {}]
            utl::info FLW 151 "A1: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] keeps its A0 via on [$target getName]."
        }
        set name [$target getName]
        if {![dict exists $plan $name]} {
            error "ECO: [$iterm getInst] moved to $name, which the patch does not touch"
        }
        lassign [dict get $plan $name] kept route
        dict set plan $name [list [concat $kept $chunks] $route]
    }
    return $plan
}

# Connected groups of the routing elements that reach the terminals, where
# the elements on one terminal are joined through its pin
proc eco_groups {neighbours alive terminals} {
    set count [llength $alive]
    set component [lrepeat $count -1]
    set next 0
    for {set start 0} {$start < $count} {incr start} {
        if {![lindex $alive $start] || [lindex $component $start] >= 0} {
            continue
        }
        lset component $start $next
        set queue [list $start]
        while {[llength $queue] > 0} {
            set queue [lassign $queue current]
            foreach other [lindex $neighbours $current] {
                if {[lindex $alive $other] && [lindex $component $other] < 0} {
                    lset component $other $next
                    lappend queue $other
                }
            }
        }
        incr next
    }
    set parent {}
    for {set index 0} {$index < $next} {incr index} {
        lappend parent $index
    }
    set roots {}
    foreach terminal $terminals {
        set first -1
        foreach index $terminal {
            if {![lindex $alive $index]} {
                continue
            }
            set root [lindex $component $index]
            while {[lindex $parent $root] != $root} {
                set root [lindex $parent $root]
            }
            if {$first < 0} {
                set first $root
            } elseif {$root != $first} {
                lset parent $root $first
            }
        }
    }
    foreach terminal $terminals {
        foreach index $terminal {
            if {[lindex $alive $index]} {
                set root [lindex $component $index]
                while {[lindex $parent $root] != $root} {
                    set root [lindex $parent $root]
                }
                lappend roots $root
            }
        }
    }
    return [llength [lsort -unique $roots]]
}

# Pin of a list nearest to the centre of some others
proc eco_nearest_iterm {candidates others} {
    set sum_x 0
    set sum_y 0
    foreach iterm $others {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $others]}]
    set centre_y [expr {$sum_y / [llength $others]}]
    set best ""
    set distance 1e30
    foreach iterm $candidates {
        lassign [$iterm getAvgXY] found x y
        set span [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$span < $distance} {
            set distance $span
            set best $iterm
        }
    }
    return $best
}

# V1 vias of a routed net whose M1 enclosure reaches past the pin that
# they land on, as {x y} of each via
proc eco_vias_off_pins {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set pins [lmap iterm [$net getITerms] {eco_pin_boxes $iterm}]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set found {}
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
                continue
            }
            lassign [$box getViaXY] x y
            set boxes [lmap via_box [$via getBoxes] {
                list [[$via_box getTechLayer] getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                    [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
            }]
            foreach pin $pins {
                if {[eco_lands_on $boxes $pin] && ![eco_inside_pin $boxes $pin]} {
                    lappend found [list $x $y]
                }
            }
        }
    }
    return $found
}

proc eco_write_plan {plan path} {
    set handle [open $path w]
    dict for {name item} $plan {
        puts $handle [list $name {*}$item]
    }
    close $handle
}

proc eco_read_plan {path} {
    set plan [dict create]
    set handle [open $path]
    foreach line [split [string trim [read $handle]] \n] {
        lassign $line name kept route
        dict set plan $name [list $kept $route]
    }
    close $handle
    return $plan
}

# ----------------------------------------------------------------------------
# Held nets routed again
# ----------------------------------------------------------------------------

# The window route holds every other net as special wires, against which
# the router keeps spacing but not the corner rule of M2 and M3. Where the
# rule check of a1_final.tcl finds a marker between a new route and a held
# signal net, that net is listed in 6_eco_reroute.txt and routed again with
# the touched nets in the next round, from V1 up, so that the router sees
# both as ordinary nets. Of its A0 wiring it keeps the elements whose M1
# enclosure reaches past a pin, so that M1 stays as in A0, and the router
# joins every pin again. Returns the plan with these nets added, each
# without its wire.
proc eco_reroute_names {path} {
    if {![file exists $path]} {
        return {}
    }
    set handle [open $path]
    set names [lsort -unique [split [string trim [read $handle]] \n]]
    close $handle
    return [lsearch -all -inline -not -exact $names ""]
}

proc eco_add_reroutes {plan path def} {
    set names [eco_reroute_names $path]
    if {[llength $names] == 0} {
        return $plan
    }
    set statements [eco_def_nets $def $names]
    foreach name $names {
        set net [eco_net $name]
        set key [string map {\\ {}} $name]
        if {![dict exists $statements $key]} {
            error "ECO: $def holds no statement of $name, listed to route again"
        }
        set elements [eco_route_elements [dict get $statements $key]]
        set kept {}
        foreach element $elements {
            foreach iterm [$net getITerms] {
                set boxes [eco_pin_boxes $iterm]
                if {[eco_lands_on [lindex $element 1] $boxes] && ![eco_inside_pin [lindex $element 1] $boxes]} {
                    lappend kept [lindex $element 0]
                    break
                }
            }
        }
        set route [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set plan $name [list $kept $route]
        utl::info FLW 159 "A1: $name routed again, with [llength $kept] of its [llength $elements] A0 routing elements kept at its pins."
    }
    return $plan
}

# Held signal nets that a rule marker names beside a new route, from a
# check report: a list of {marker box, net names}
proc eco_marker_nets {text} {
    set found {}
    foreach block [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $block -> x0 y0 x1 y1 layer]} {
            error "ECO: a rule marker without its box in the check report"
        }
        set type [string trim [lindex [split $block \n] 0]]
        set nets {}
        if {[regexp {srcs: ([^\n]*)} $block -> sources]} {
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(\S+)$} $source -> name]} {
                    lappend nets $name
                }
            }
        }
        lappend found [list [list $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]] $nets $type]
    }
    return $found
}
