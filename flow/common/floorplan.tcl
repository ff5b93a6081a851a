# ============================================================================
# floorplan.tcl : netlist, scan flops, outline, taps and power grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Netlist and constraints
read_verilog $level_dir/1_synth.v
link_design $level
source $flow_dir/scan/swap.tcl
read_constraints

# Outline, macros and pins
source $flow_dir/$level/floorplan.tcl
check_macros

# Taps
# Rows within 2 um of a macro are cut, so no cell sits in its pin channel.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master  $::env(TAP_CELL) \
    -halo_width_x 2 -halo_width_y 2

# Power grid
if {[file exists $flow_dir/$level/pdn.tcl]} {
    source $flow_dir/$level/pdn.tcl
} else {
    source $flow_dir/common/pdn.tcl
}
check_supplies

# Tie cells
# Each tied input gets a tie cell of its own within 5 um.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    repair_tie_fanout -separation 5 [get_name [get_property $lib_cell library]]/$cell/$port
}

report_stage 2_floorplan
save_stage 2_floorplan
