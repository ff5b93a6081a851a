# ============================================================================
# global_place.tcl : global placement, spares and scan stitching
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan

# Port buffers
# Every port gets a buffer of its own, so that repair can drive the
# scan enable and reset trees from a cell, not from the pin.
buffer_ports

# Global placement
# Timing-driven, with one site of padding each side of a cell for pin
# access on M1. CI places without timing, which changes none of the checks
# below and takes a fifth of the time.
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Spares and scan chains
source $flow_dir/spares/spares.tcl
source $flow_dir/scan/stitch.tcl

# Checks
# Cells are not on rows yet, so the grid's reach is checked after
# detailed placement.
check_constrained
check_macros
check_supplies 0

report_stage 3_1_gplace
save_stage 3_1_gplace
