# ============================================================================
# detail_place.tcl : legal placement, final checks and reports
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_2_repair

# Legalization
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring

# Repeaters of the nets across the lane band, in the floorplan's windows
# Global placement leaves cells over the lanes, so the nets that cross
# the band are known only once the cells are legal.
if {$::env(BAND_BUFFER) ne ""} {
    source $flow_dir/common/band_repeaters.tcl
    insert_band_repeaters $::env(BAND_BUFFER)
    detailed_placement
}

# Setup repair on legal positions
# Band repeaters may be sized but not removed.
set ::band_keep [expr {$::env(BAND_BUFFER) ne "" ? "-skip_buffer_removal" : ""}]
# Legalization moves cells by a few sites, and the repair that follows
# sees the wires that the next stages start from.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70 {*}$::band_keep
detailed_placement
global_connect
check_placement -verbose

# Checks
check_constrained
check_macros
check_supplies

report_stage 3_3_place
save_stage 3_3_place
