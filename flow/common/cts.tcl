# ============================================================================
# cts.tcl : clock tree, setup and hold repair after it
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/route_procs.tcl
source $flow_dir/common/clock_tree.tcl
load_stage 3_3_place

# Clock wire model
# The platform estimates clock wires at 51 ohm/um, the resistance of the
# lower layers, while the tree is routed on M4 to M6 and mostly on M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM and partition clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the registers that read them, so their clock pins are taken
# off before the tree is built and put on a register leaf after it. The
# partitions' pins go on the port side of the tree once it is built.
set sram_clocks      {}
set partition_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm  [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] in $::env(PARTITIONS)} {
        lappend partition_clocks $iterm
    } else {
        lappend sram_clocks $iterm [$iterm getNet]
    }
    $iterm disconnect
}
utl::info FLW 115 "[expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree."

# Clock gate copies
if {$::env(CLOCK_GATE_FANOUT) > 0} {
    copy_clock_gates $::env(CLOCK_GATE_FANOUT)
}

# Clock tree
# One buffer size throughout, so that the branches track each other
# across corners.
repair_clock_inverters
# At a level with partitions, the core clock gets a root above and a root
# below the partitions' band, and the tree builder works on the region
# roots, the other clocks and every gated net by name.
set tree_args {}
if {[llength $partition_clocks] > 0} {
    estimate_parasitics -placement
    set tree_nets [clock_tree_nets core_clk [split_clock_regions core_clk $::env(CTS_BUFFER)]]
    set tree_args [list -clk_nets [join $tree_nets " "]]
    # The trunk is kept from the tree builder's wire repair.
    set_dont_touch [get_nets $::clock_trunk_nets]
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets {*}$tree_args \
    -buf_list $::env(CTS_BUFFER) -root_buf $::env(CTS_BUFFER)
if {[llength $partition_clocks] > 0} {
    unset_dont_touch [get_nets $::clock_trunk_nets]
}

# SRAM clock pins onto the nearest register leaf
foreach {iterm root} $sram_clocks {
    set leaf [nearest_leaf $root $iterm]
    $iterm connect $leaf
    utl::info FLW 116 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on leaf net [$leaf getName]"
}

# Distant leaf groups
if {[info exists ::env(LEAF_REACH)] && $::env(LEAF_REACH) ne ""} {
    lassign $::env(LEAF_REACH) reach segment
    repair_leaf_reach $reach $segment 6 $::env(CTS_BUFFER)
}

# Legal positions for the tree buffers
set_placement_padding -global -left 1 -right 1
detailed_placement

# Propagated clocks
# The SDC is read again with the tree built, so that the port delays count
# from the register nearest the mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Regions, leaves and partitions
# The region roots are brought to one mean, the register groups to within
# 50 ps of the latest register, and the partitions to the top's mean.
if {[llength $partition_clocks] > 0} {
    balance_regions core_clk $::env(CTS_BUFFER)
    detailed_placement
    balance_leaves core_clk $::env(CTS_BUFFER) 50.0 19.0
    read_constraints
    estimate_parasitics -placement
    balance_partitions core_clk $partition_clocks $::env(CTS_BUFFER)
    detailed_placement
    read_constraints
    estimate_parasitics -placement
}

# Gated and free leaves of a partition
# The tree builder matches the clock gates' inputs to the register tree,
# but not the trees behind the gates, so the lane's gated registers came
# 50 to 65 ps before its free ones, and the emitter's BCD update missed
# setup by that skew. Early groups get stages ahead of their gates.
if {[llength $partition_clocks] == 0 && $::env(LEAF_BALANCE) ne ""} {
    lassign $::env(LEAF_BALANCE) window step reference
    balance_leaves core_clk $::env(CTS_BUFFER) $window $step [expr {$reference eq "" ? "latest" : $reference}]
    read_constraints
    estimate_parasitics -placement
}
if {[info exists ::env(SKEW_LAUNCH)] && $::env(SKEW_LAUNCH) ne ""} {
    lassign $::env(SKEW_LAUNCH) threshold margin rounds slew_limit
    advance_launch_registers $threshold $margin $rounds [expr {$slew_limit eq "" ? 1e9 : $slew_limit}]
    estimate_parasitics -placement
}
report_clock_tree 4_1_tree

# Scan chains by clock leaf
# The chains were stitched by place before the tree existed, and a hop
# between flops of distant leaves needs hold buffers for the skew alone.
if {$::env(SCAN_RESTITCH)} {
    source $flow_dir/scan/restitch.tcl
    restitch_scan_chains $level_dir/reports/4_cts.scan_chains.txt
    estimate_parasitics -placement
}

# Repeaters of the scan hops across the lane band
# The reordered chains cross the band on new nets, which the repeater
# step of detailed placement never saw.
if {$::env(BAND_BUFFER) ne ""} {
    source $flow_dir/common/band_repeaters.tcl
    insert_band_repeaters $::env(BAND_BUFFER) band_scan_repeater
    detailed_placement
    estimate_parasitics -placement
}

# Band repeaters stay where they stand: setup repair may size them but
# not remove them, since the resizer stops (RSZ-3006) at a dont_touch load.
set ::band_keep [expr {$::env(BAND_BUFFER) ne "" ? "-skip_buffer_removal" : ""}]

# Setup and hold at both corners
# Hold is repaired with a margin, because flat timing at the top read hold
# inside a block 4 to 6 ps worse than the block alone.
repair_electrical
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70 {*}$::band_keep
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 70 -max_buffer_percent 30

# Legalization of the repair
# No mirroring pass here: on the same placed packer at the same thread
# count, optimize_mirroring after the hold repair mirrored 14,116 cells in
# one run and 14,117 in another, and the stage's database differed from
# run to run.
detailed_placement
check_placement -verbose
global_connect

# Checks
check_constrained
check_macros
check_supplies

report_clock_tree 4_cts
report_stage 4_cts
save_stage 4_cts
