# ============================================================================
# vt_final.tcl : threshold voltage swap on the final wires
# ============================================================================
#
# The routed database, on its own extracted wires, takes the SLVT twins of
# the cells on paths within the margin of a setup miss (vt_swap.tcl). A
# twin keeps outline, pins and metal, so no wire changes. The lane's ECO
# stage met setup by 6.7 ps after its swap on estimated wires for its new
# buffers, and missed by 24.9 ps once they were routed.

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/route_procs.tcl
source $flow_dir/common/vt_swap.tcl
load_stage $::env(VT_SOURCE)
foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/$::env(VT_SOURCE).spef
}
report_timing_stage 5_4_vt_before

# The wires are read again after the swaps, since replace_cell and a swap
# taken back left the timer's worst slack stale (-1171 ps on the packer,
# where every reported path met).
swap_vt_by_slack $::env(ECO_SETUP_MARGIN) $::env(HOLD_MARGIN) 4
foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/$::env(VT_SOURCE).spef
}
report_timing_stage 5_4_vt
save_stage 5_4_vt
