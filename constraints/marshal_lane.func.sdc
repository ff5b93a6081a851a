# ============================================================================
# marshal_lane.func.sdc : lane partition, functional mode
# ============================================================================

# Mode and periods
set constraint_mode func
set constraint_dir  [file join [file dirname [file normalize [info script]]] common]
set core_clk_period 943

source [file join $constraint_dir marshal_lane.tcl]
