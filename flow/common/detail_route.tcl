# ============================================================================
# detail_route.tcl : filler cells and detailed route
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/route_procs.tcl
load_stage 5_1_grt
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Detailed route
# The router keeps to the layers set above. M1 holds no signal wire, so
# cell pins are reached from M2 through V1 only. Fillers and decaps go in
# after it, since they carry only the rails, and with them in the rows the
# router's first pass on the packer took 31 minutes at 4 threads.
route_in_detail 5_2_route
