# ============================================================================
# marshal_top.shift.sdc : top level, scan shift mode
# ============================================================================

# Mode and periods
set constraint_mode shift
set constraint_dir  [file join [file dirname [file normalize [info script]]] common]
set core_clk_period 10000
set hclk_period     10000

source [file join $constraint_dir marshal_top.tcl]
