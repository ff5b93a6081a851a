# ============================================================================
# global_route.tcl : global route, repair on routed wires, antennas
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/route_procs.tcl
load_stage 4_cts

# Layers
# The clock keeps to M4 to M6, where the tree's wire model was taken.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Capacity kept back by layer
# M2 carries most pin access over the M1 cell pins, so it keeps the
# most back. The figures were read from the first route's congestion.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# FastRoute at every level. CUGR (GLOBAL_ROUTER=cugr) is kept for a level
# that FastRoute overflows, as the top's second pass did (37,041), at the
# cost of the repair below.
set congestion_report $level_dir/reports/5_1_grt.congestion.rpt
set router {}
if {$::env(GLOBAL_ROUTER) eq "cugr"} {
    set router -use_cugr
}

# Layers of critical nets
# The worst nets go to the layers of least resistance. At the top, a table
# data wire of 232 um ran up the west strip on M3 and took 380 ps.
set critical {}
set aware    {}
if {[info exists ::env(CRITICAL_NETS)] && $::env(CRITICAL_NETS) ne ""} {
    set critical [list -critical_nets_percentage $::env(CRITICAL_NETS)]
    set aware    -resistance_aware
}
pin_access
global_route {*}$router {*}$critical {*}$aware -congestion_iterations 50 -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_timing_stage 5_0_grt

# Repair on routed wires
# Band repeaters may be sized but not removed.
set ::band_keep [expr {$::env(BAND_BUFFER) ne "" ? "-skip_buffer_removal" : ""}]
# Each repair is legalized and its nets routed again incrementally. The
# resizer cannot build its trees from CUGR's routes (RSZ-0074), so a level
# routed with CUGR keeps the repairs of its clock tree stage.
if {$router eq ""} {
    set_placement_padding -global -left 1 -right 1
    repair_electrical
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$aware -congestion_report_file $congestion_report

    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -max_utilization 70 {*}$::band_keep
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 70 -max_buffer_percent 30

    # Repeaters of the nets that the repairs made across the lane band
    # The wire buffers of the electrical repair cannot stand over the
    # partitions, so a split long wire still crosses the band from its
    # edge (3 nets at the top's sixth pass, up to 404 ps of slew).
    if {$::env(BAND_BUFFER) ne ""} {
        source $flow_dir/common/band_repeaters.tcl
        insert_band_repeaters $::env(BAND_BUFFER) band_route_repeater
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$aware -congestion_report_file $congestion_report
}

# Antennas
# The kit's technology LEF has no antenna rules and its libraries no
# diode, so there is nothing to repair, and the check must stay empty.
check_placement -verbose
check_antennas -report_file $level_dir/reports/5_1_grt.antenna.rpt
global_connect

# Checks
check_constrained
check_supplies

estimate_parasitics -global_routing
report_clock_tree 5_1_grt
report_timing_stage 5_1_grt
write_guides $level_dir/5_1_grt.guide
save_stage 5_1_grt
