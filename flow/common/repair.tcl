# ============================================================================
# repair.tcl : electrical repair and setup repair after global placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_1_gplace
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_electrical

# Setup
# Hold is left to the stage after the clock tree, where clock arrivals
# are known.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70

# Supplies of the new buffers
global_connect

report_stage 3_2_repair
save_stage 3_2_repair
