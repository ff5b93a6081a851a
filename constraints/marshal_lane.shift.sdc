# ============================================================================
# marshal_lane.shift.sdc : lane partition, scan shift mode
# ============================================================================

# Mode and periods
set constraint_mode shift
set constraint_dir  [file join [file dirname [file normalize [info script]]] common]
set core_clk_period 10000

source [file join $constraint_dir marshal_lane.tcl]
