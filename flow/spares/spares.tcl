# ============================================================================
# spares.tcl : spare gate and scan flop clusters on a grid
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Cluster grid
# Clusters stand at the centres of equal tiles of at most SPARE_TILE um
# (35 gives a half diagonal of 24.7 um). Legalization moves a cluster's
# cells about a micron, so a level whose tiles come out near the limit
# takes a smaller one.
set tile_limit $::env(SPARE_TILE)
lassign [core_box] core_llx core_lly core_urx core_ury
set columns [expr {int(ceil(($core_urx - $core_llx) / $tile_limit))}]
set rows    [expr {int(ceil(($core_ury - $core_lly) / $tile_limit))}]
set tile_x  [expr {($core_urx - $core_llx) / $columns}]
set tile_y  [expr {($core_ury - $core_lly) / $rows}]

# Blocked areas: macros and partitions with a 3 um margin
set blocked {}
foreach macro [macro_insts] {
    set box [$macro getBBox]
    lappend blocked [list [expr {[microns [$box xMin]] - 3}] [expr {[microns [$box yMin]] - 3}] \
                          [expr {[microns [$box xMax]] + 3}] [expr {[microns [$box yMax]] + 3}]]
}

proc blocked_by {x y boxes} {
    foreach box $boxes {
        lassign $box llx lly urx ury
        if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} {
            return $box
        }
    }
    return {}
}

# Heights that hold rows of logic
# The top has no row level with its lanes but the repeater windows', so a
# cluster there would be legalized in parts above and below the band.
set row_spans {}
foreach row [$block getRows] {
    if {[regexp {^(band_row|clock_trunk_row)_} [$row getName]]} {
        continue
    }
    set box [$row getBBox]
    lappend row_spans [list [microns [$box yMin]] [microns [$box yMax]]]
}

proc row_height_of {y spans} {
    set best {}
    foreach span $spans {
        lassign $span low high
        if {$y >= $low && $y <= $high} {
            return $y
        }
        set middle [expr {($low + $high) / 2}]
        if {$best eq {} || abs($middle - $y) < abs($best - $y)} {
            set best $middle
        }
    }
    return $best
}

# A site that falls on a macro moves to the nearest free point beside it
proc free_site {x y boxes core} {
    lassign $core core_llx core_lly core_urx core_ury
    set y   [row_height_of $y $::row_spans]
    set box [blocked_by $x $y $boxes]
    if {$box eq {}} {
        return [list $x $y]
    }
    lassign $box llx lly urx ury
    set best {}
    foreach candidate [list [list $llx $y] [list $urx $y] [list $x $lly] [list $x $ury]] {
        lassign $candidate cx cy
        if {$cx < $core_llx + 1 || $cx > $core_urx - 1 || $cy < $core_lly + 1 || $cy > $core_ury - 1} {
            continue
        }
        if {[blocked_by $cx $cy $boxes] ne {}} {
            continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $cx $cy]
        }
    }
    if {$best eq {}} {
        return {}
    }
    return [lrange $best 1 2]
}

set sites {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$core_llx + ($column + 0.5) * $tile_x}]
        set y [expr {$core_lly + ($row + 0.5) * $tile_y}]
        set site [free_site $x $y $blocked [core_box]]
        if {$site ne {}} {
            lappend sites $site
        }
    }
}

# Samples of the free rows, every 4 um along every fourth row
proc row_samples {step row_stride} {
    set samples {}
    set index 0
    set rows [[ord::get_db_block] getRows]
    foreach row $rows {
        incr index
        # The first and last rows are always sampled, so that the core's
        # corners count when redundant sites are dropped.
        if {($index - 1) % $row_stride && $index != [llength $rows]} {
            continue
        }
        set box [$row getBBox]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        for {set x [microns [$box xMin]]} {$x <= [microns [$box xMax]]} {set x [expr {$x + $step}]} {
            lappend samples [list $x $y]
        }
    }
    return $samples
}

# Redundant sites
# Where macros crowd the grid, several moved sites stand beside the same
# free area. A site goes when every sample within 23 um of it lies within
# 23 um of another site that stays. The 2 um kept back covers the points
# between the samples.
set samples [row_samples 4.0 4]
set reach   [dict create]
set counts  [lrepeat [llength $samples] 0]
set index 0
foreach site $sites {
    lassign $site sx sy
    set near {}
    set sample_index 0
    foreach sample $samples {
        lassign $sample x y
        if {hypot($x - $sx, $y - $sy) <= 23.0} {
            lappend near $sample_index
            lset counts $sample_index [expr {[lindex $counts $sample_index] + 1}]
        }
        incr sample_index
    }
    dict set reach $index $near
    incr index
}
set order {}
dict for {index near} $reach {
    lappend order [list [llength $near] $index]
}
set kept {}
foreach item [lsort -integer -index 0 $order] {
    set index [lindex $item 1]
    set needed 0
    foreach sample_index [dict get $reach $index] {
        if {[lindex $counts $sample_index] < 2} {
            set needed 1
            break
        }
    }
    if {$needed} {
        lappend kept [lindex $sites $index]
    } else {
        foreach sample_index [dict get $reach $index] {
            lset counts $sample_index [expr {[lindex $counts $sample_index] - 1}]
        }
    }
}
set sites $kept

# The top's register block holds a cluster of its own, so that a spare
# flop stands beside the status register.
if {$::env(SPARE_ANCHOR) ne ""} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $::env(SPARE_ANCHOR) [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + [microns $x]}]
        set sum_y [expr {$sum_y + [microns $y]}]
        incr count
    }
    if {$count == 0} {
        error "No instance matches the spare anchor $::env(SPARE_ANCHOR)."
    }
    lappend sites [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The top's band windows hold a cluster each
# The rows of the repeater windows in the strip and the channels of the
# lanes' band are placeable, but stand about 115 um from the rows above
# and below the band, so that each window takes a cluster of its own on
# its top row, fixed there, and the window's blockage opens around it.
# The clock trunk window lies just below the channel's band window.
set window_sites {}
if {[llength [lsearch -all -regexp [lmap row [$block getRows] {$row getName}] {^band_row_}]] > 0} {
    source $flow_dir/common/band_repeaters.tcl
    foreach window [band_windows] {
        lassign $window window_index box rows
        set top_row [lindex $rows end]
        set rbox    [$top_row getBBox]
        lappend window_sites [list [microns [expr {([$rbox xMin] + [$rbox xMax]) / 2}]] \
                                   [microns [$rbox yMin]] $top_row $window]
    }
}

# Cluster content
# A full cluster holds two scan flops and a set of gates, repeated until
# the spares reach the level's share of the cell area (SPARE_SHARE, in
# percent), which allows for the cells that later stages add. Where the
# 25 um reach alone needs more than that, as at the top, each cluster
# holds one flop and a smaller set.
set vt        $::env(SPARE_VT)
set tie       TIELOx1_ASAP7_75t_$vt
set flop      SDFHx1_ASAP7_75t_$vt
set full_set  {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 AO21x1 OA21x2 AO22x1 OA22x2 BUFx2 XOR2x1}
set small_set {NAND2x1 NOR2x1 INVx2 AO21x1 OA21x2 BUFx2}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc set_area {gates vt} {
    set area 0
    foreach gate $gates {
        set area [expr {$area + [master_area ${gate}_ASAP7_75t_$vt]}]
    }
    return $area
}

set target    [expr {$::env(SPARE_SHARE) / 100.0 * [std_cell_area]}]
set clusters  [expr {[llength $sites] + [llength $window_sites]}]
set full_area [expr {$clusters * (2 * [master_area $flop] + [set_area $full_set $vt])}]
if {$full_area > $target} {
    set gate_set $small_set
    set flops    1
    set repeats  1
} else {
    set gate_set $full_set
    set flops    2
    set repeats  [expr {int(ceil(($target - $clusters * 2 * [master_area $flop]) / \
                                 ($clusters * [set_area $full_set $vt])))}]
}

# Register places of the level, for the flops' reach
# With SPARE_FLOP_REACH set, a cluster gets its flops only if a register
# of the level lies within that many um. A flop far from every register
# hangs on a clock branch of its own, and at the top such flops in the
# corners beside the packer set the latest arrival of the whole tree.
set flop_reach $::env(SPARE_FLOP_REACH)
set registers  {}
if {$flop_reach > 0} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            lappend registers [list [microns $x] [microns $y]]
        }
    }
    if {[llength $registers] == 0} {
        error "No register of the level for the spare flops' reach."
    }
}

proc near_register {x y registers reach} {
    foreach point $registers {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

# Clusters
# Every gate input of a cluster is tied low through the cluster's own tie
# cell, and the flops' data inputs too. The flops take the clock and the
# scan enable now and are stitched with the other flops.
set clock_net   [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
set row_height  0.27
set index       0
set distant     0

foreach site [concat $sites $window_sites] {
    lassign $site x y window_row
    set prefix    spare_$index
    set tie_net   [odb::dbNet_create $block ${prefix}_tie_lo]
    set tie_inst  [odb::dbInst_create $block [$db findMaster $tie] ${prefix}_tie]
    [$tie_inst findITerm L] connect $tie_net

    set cells {}
    for {set copy 0} {$copy < $repeats} {incr copy} {
        foreach gate $gate_set {
            lappend cells ${gate}_ASAP7_75t_$vt
        }
    }
    if {$flop_reach <= 0 || [near_register $x $y $registers $flop_reach]} {
        lappend cells {*}[lrepeat $flops $flop]
    } else {
        incr distant
    }

    set offset 0
    set members [list $tie_inst]
    foreach master_name $cells {
        set master [$db findMaster $master_name]
        set inst   [odb::dbInst_create $block $master ${prefix}_$offset]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            switch [$mterm getName] {
                CLK     { $iterm connect $clock_net }
                SE      { $iterm connect $scan_en_net }
                SI      { }
                default { $iterm connect $tie_net }
            }
        }
        if {$master_name eq $flop} {
            [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_${offset}_q]
        }
        lappend members $inst
        incr offset
    }

    # A window's cluster stands in one row at the row's centre, on sites
    # two apart for the placement padding
    if {$window_row ne ""} {
        set site_width [[$window_row getSite] getWidth]
        set gap   [expr {2 * $site_width}]
        set width [expr {-$gap}]
        foreach inst $members {
            incr width [expr {[[$inst getMaster] getWidth] + $gap}]
        }
        set rbox [$window_row getBBox]
        set cx   [expr {([$rbox xMin] + [$rbox xMax] - $width) / 2}]
        set cx   [expr {[$rbox xMin] + (($cx - [$rbox xMin]) / $site_width) * $site_width}]
        if {$cx + $width > [$rbox xMax]} {
            error "Band window row [$window_row getName] is too short for a spare cluster."
        }
        foreach inst $members {
            $inst setOrient [$window_row getOrient]
            $inst setLocation $cx [$rbox yMin]
            $inst setPlacementStatus FIRM
            incr cx [expr {[[$inst getMaster] getWidth] + $gap}]
        }
        incr index
        continue
    }

    # A compact block of rows around the site; detailed placement legalizes it
    set per_row [expr {int(ceil(sqrt([llength $members])))}]
    set slot 0
    foreach inst $members {
        set column_offset [expr {($slot % $per_row) * 0.6}]
        set row_offset    [expr {($slot / $per_row) * $row_height}]
        $inst setLocation [dbu [expr {$x + $column_offset}]] [dbu [expr {$y + $row_offset}]]
        $inst setPlacementStatus PLACED
        incr slot
    }
    incr index
}

# The windows' blockages again, around their clusters
foreach site $window_sites {
    lassign [lindex $site 3] window_index box rows
    rebuild_window_blockage $window_index $box $rows
}
set sites [concat $sites [lmap site $window_sites {lrange $site 0 1}]]

# Supplies first, since global_connect skips instances marked do-not-touch.
# The flops stay free for the clock tree builder.
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# Coverage
# Every fourth row is sampled every 2 um, and each sample must lie within
# 25 um of a cluster.
set worst 0
foreach sample [row_samples 2.0 4] {
    lassign $sample x y
    set nearest 1e9
    foreach site $sites {
        lassign $site sx sy
        set nearest [expr {min($nearest, hypot($x - $sx, $y - $sy))}]
    }
    set worst [expr {max($worst, $nearest)}]
}
set spare_area 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + [master_area [[$inst getMaster] getName]]}]
    }
}
utl::info FLW 110 [format "Spares: %d clusters of %d cells, %.1f um2 (%.2f%% of cell area), farthest row point %.1f um" \
    [llength $sites] [expr {[llength $gate_set] * $repeats + $flops + 1}] $spare_area \
    [expr {100 * $spare_area / [std_cell_area]}] $worst]
if {$flop_reach > 0} {
    utl::info FLW 133 "Spares: $distant clusters farther than $flop_reach um from every register hold no flop."
}
if {$worst > 25.0} {
    error "A placeable point lies [format %.1f $worst] um from the nearest spare cluster."
}
