# ============================================================================
# detail_place.tcl : legal placement, final checks and reports
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_2_repair

# Legalization
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring

# Setup repair on legal positions
# Legalization moves cells by a few sites, and the repair that follows
# sees the wires that the next stages start from.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
detailed_placement
global_connect
check_placement -verbose

# Checks
check_constrained
check_macros
check_supplies

report_stage 3_3_place
save_stage 3_3_place
