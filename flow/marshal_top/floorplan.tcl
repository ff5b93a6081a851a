# ============================================================================
# floorplan.tcl : top outline, partition placement and pin sides
# ============================================================================

# Partitions by master
set lanes  {}
set packer {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_insts]] {
    switch [[$inst getMaster] getName] {
        marshal_lane   { lappend lanes $inst }
        marshal_packer { set packer $inst }
    }
}
if {[llength $lanes] != 4 || $packer eq {}} {
    error "The top holds [llength $lanes] lanes and [llength $packer] packers, not 4 and 1."
}
set lane_width    [microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height   [microns [[[lindex $lanes 0] getMaster] getHeight]]
set packer_width  [microns [[$packer getMaster] getWidth]]
set packer_height [microns [[$packer getMaster] getHeight]]

# Outline
# The width is the west strip, four lanes and three channels, and the
# height follows from 3:2. The packer stands 4.32 um above the core edge,
# room for the string port buffers, and the lanes 12 um above the packer.
# What is left above the lanes is the distributor strip.
set channel     12.0
set west_strip  24.84
set packer_gap  4.32
set core_width  [snap_up [expr {$west_strip + 4 * $lane_width + 3 * $channel}] 2.16]
set core_height [snap_up [expr {$core_width * 2.0 / 3.0}] 2.16]
set strip_min   15.12
set lanes_top   [expr {$packer_gap + $packer_height + $channel + $lane_height}]
if {$core_height - $lanes_top < $strip_min} {
    utl::warn FLW 120 "The distributor strip is below [format %.2f $strip_min] um at 3:2; the core grows taller."
    set core_height [snap_up [expr {$lanes_top + $strip_min}] 2.16]
}
make_outline $core_width $core_height 2.16
apply_settings
lassign [core_box] core_llx core_lly core_urx core_ury

# Partitions
# Lanes stand in a row in name order, all in the same orientation, and
# the packer is centred under the row. Origins snap to 0.048 um, so that
# the partitions' M4 and M5 pins fall on the top's tracks.
# The lane pitch is rounded down to the grid, so no channel exceeds 12 um.
set lanes_x    [snap_down [expr {$core_llx + $west_strip}] 0.048]
set lanes_y    [expr {$core_lly + $packer_gap + $packer_height + $channel}]
set lane_pitch [snap_down [expr {$lane_width + $channel}] 0.048]
set row_width  [expr {3 * $lane_pitch + $lane_width}]
set index 0
foreach lane $lanes {
    place_block $lane [expr {$lanes_x + $index * $lane_pitch}] $lanes_y R0 0.048
    incr index
}
place_block $packer [expr {$lanes_x + ($row_width - $packer_width) / 2}] \
    [expr {$core_lly + $packer_gap}] R0 0.048

# Regions
# The distributor's strip above the lanes, and the south-west corner of
# the AHB-Lite slave, the bridge, the register block and the reset logic.
# The placers hold no cell to a region without a group, and with groups
# they keep every other cell out of both, which cost the top 3.6 ns of
# setup, so the regions only mark the areas.
proc fence {name patterns box} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box llx lly urx ury
    odb::dbBox_create $region [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $region addInst $inst
                incr count
                break
            }
        }
    }
    utl::info FLW 121 "Fence $name holds $count cells."
}

set packer_box [$packer getBBox]
set lanes_top  [expr {$lanes_y + $lane_height}]
fence distributor {u_distributor.*} [list $core_llx [expr {$lanes_top + 1.0}] $core_urx $core_ury]
fence control {u_ahb_slave.* u_bridge_core.* u_registers.* u_reset.*} \
    [list $core_llx $core_lly [expr {[microns [$packer_box xMin]] - 2.0}] [expr {$lanes_y - 2.0}]]

# Pins
# Columns enter along the north edge over the distributor, and strings
# leave under the packer. The core clock enters at the middle of the north
# edge, the shortest way to the centre of its tree. On the west edge the
# AHB-Lite slave, its clock and reset face the south-west corner. Scan
# outputs stand just above them, level with the lanes' scan outputs on
# their south edges, and scan inputs above the lanes, level with the lanes'
# scan inputs on their north edges, so that no scan net has to cross a
# lane.
# The column handshake and its per-beat fields stand in the middle with
# the clock, beside the distributor's tag logic, and the data bits on both
# sides. At the east end, col_type[1] reached the tag registers over 250 um
# and missed setup by 156 ps against its 380 ps input budget.
set data     [port_names col_data*]
set control  {}
foreach name [port_names col_*] {
    if {$name ni $data} {
        lappend control $name
    }
}
set middle   [expr {[llength $data] / 2}]
set half     [expr {[llength $control] / 2}]
set north    [concat [lrange $data 0 [expr {$middle - 1}]] [lrange $control 0 [expr {$half - 1}]] \
                  [port_names core_clk] [port_names core_rst_n] \
                  [lrange $control $half end] [lrange $data $middle end]]
set south     [port_names str_*]
set ahb       [concat [port_names hclk] [port_names hresetn] [port_names ahb_*]]
set scan_in   [concat [port_names scan_en] [port_names scan_in*]]
set scan_out  [port_names scan_out*]
set scan_span 20.0

spread_pins $north    north $lanes_x [expr {$lanes_x + $row_width}]
spread_pins $south    south [microns [$packer_box xMin]] [microns [$packer_box xMax]]
spread_pins $ahb      west  $core_lly [expr {$lanes_y - 2.0 - $scan_span}]
spread_pins $scan_out west  [expr {$lanes_y - $scan_span}] [expr {$lanes_y - 2.0}]
spread_pins $scan_in  west  [expr {$lanes_top + 1.0}] $core_ury

# Rows beside and between the lanes
# The strip beside the first lane and the channels between lanes are plain
# routing channels. A cell there could be reached only around a lane, since
# a lane leaves no track across it, so no row stands level with the lanes.
set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] >= $lanes_y && [microns [$box yMax]] <= $lanes_top} {
        odb::dbRow_destroy $row
    }
}

# Clock trunk window
# The core clock's trunk crosses the band in the channel under its port,
# with one repeater at the middle of the band. Four rows are kept there,
# 2 um clear of both lanes, under a hard blockage between their end caps
# that keeps every other cell out, so that the channel stays a routing
# channel. The tree step
# places the repeater and opens the blockage around it.
set clock_x [microns [[[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox] xMin]]
set channel_left  {}
set channel_right {}
foreach lane $lanes {
    set box [$lane getBBox]
    if {[microns [$box xMax]] <= $clock_x} {
        set channel_left [microns [$box xMax]]
    } elseif {[microns [$box xMin]] >= $clock_x && $channel_right eq {}} {
        set channel_right [microns [$box xMin]]
    }
}
if {$channel_left eq {} || $channel_right eq {}} {
    error "The core clock port at $clock_x um stands over no channel between lanes."
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set window_rows 4
set window_left [expr {$core_llx + [snap_up [expr {$channel_left + 2.0 - $core_llx}] $site_width]}]
set window_sites [expr {int(($channel_right - 2.0 - $window_left) / $site_width)}]
set middle_row  [expr {int(round((($lanes_y + $lanes_top) / 2.0 - $core_lly) / $row_height)) - $window_rows / 2}]
for {set index 0} {$index < $window_rows} {incr index} {
    set row    [expr {$middle_row + $index}]
    set orient [expr {$row % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block clock_trunk_row_$index $site [dbu $window_left]         [dbu [expr {$core_lly + $row * $row_height}]] $orient HORIZONTAL $window_sites [$site getWidth]
}
set window_box [list $window_left [expr {$core_lly + $middle_row * $row_height}] \
                    [expr {$window_left + $window_sites * $site_width}] \
                    [expr {$core_lly + ($middle_row + $window_rows) * $row_height}]]
set end_cap [microns [[[ord::get_db] findMaster $::env(TAP_CELL)] getWidth]]
lassign $window_box window_x0 window_y0 window_x1 window_y1
odb::dbBlockage_create $block [dbu [expr {$window_x0 + $end_cap}]] [dbu $window_y0] \
    [dbu [expr {$window_x1 - $end_cap}]] [dbu $window_y1]
utl::info FLW 126 [format "Clock trunk window %.3f %.3f %.3f %.3f um" {*}$window_box]

# Band repeater windows
# Nets between the distributor strip and the south of the core cross the
# band over a lane on M7, and in the fifth pass 49 loads of such nets saw
# up to 571 ps of slew at SS against 320 ps. The west strip and each
# channel hold a window of rows just above the clock trunk window, 2 um
# clear of the lanes, under a hard blockage between their end caps, for
# the repeaters of band_repeaters.tcl.
set band_rows  12
set band_row0  [expr {$middle_row + $window_rows + 1}]
set band_gaps  [list $core_llx [microns [[[lindex $lanes 0] getBBox] xMin]]]
for {set index 1} {$index < [llength $lanes]} {incr index} {
    lappend band_gaps [microns [[[lindex $lanes [expr {$index - 1}]] getBBox] xMax]] \
        [microns [[[lindex $lanes $index] getBBox] xMin]]
}
set window_index 0
foreach {gap_x0 gap_x1} $band_gaps {
    set clear [expr {$gap_x0 == $core_llx ? 0.0 : 2.0}]
    set left  [expr {$core_llx + [snap_up [expr {$gap_x0 + $clear - $core_llx}] $site_width]}]
    set sites [expr {int(($gap_x1 - 2.0 - $left) / $site_width)}]
    for {set index 0} {$index < $band_rows} {incr index} {
        set row    [expr {$band_row0 + $index}]
        set orient [expr {$row % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block band_row_${window_index}_$index $site [dbu $left] \
            [dbu [expr {$core_lly + $row * $row_height}]] $orient HORIZONTAL $sites [$site getWidth]
    }
    set box [list $left [expr {$core_lly + $band_row0 * $row_height}] \
                 [expr {$left + $sites * $site_width}] \
                 [expr {$core_lly + ($band_row0 + $band_rows) * $row_height}]]
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [dbu [expr {$x0 + $end_cap}]] [dbu $y0] [dbu [expr {$x1 - $end_cap}]] [dbu $y1]
    utl::info FLW 143 [format "Band repeater window %d %.3f %.3f %.3f %.3f um" $window_index {*}$box]
    incr window_index
}

# Head tag registers
# The packer's head tag feeds the distributor's idle and window logic
# above the band. Its capture registers are placed above the channel under
# the clock port, so that the tag crosses the band once, in the channel.
set tag_x [expr {($channel_left + $channel_right) / 2.0 - 4.0}]
set tag_y [expr {$lanes_top + 2.0}]
set tag_row [expr {int(($tag_y - $core_lly) / $row_height)}]
set index 0
foreach inst [$block getInsts] {
    if {![string match {u_distributor.head_tag_reg*} [$inst getName]]} {
        continue
    }
    set column [expr {$index % 4}]
    set line   [expr {$index / 4}]
    $inst setOrient [expr {$tag_row % 2 ? "MX" : "R0"}]
    $inst setLocation [dbu [snap_down [expr {$tag_x + $column * 2.16}] $site_width]] \
        [dbu [expr {$core_lly + ($tag_row + 2 * $line) * $row_height}]]
    $inst setPlacementStatus FIRM
    incr index
}
if {$index != 8} {
    error "$index head tag registers found, not 8."
}
