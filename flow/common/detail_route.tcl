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
detailed_route \
    -output_drc           $level_dir/reports/5_2_route.drc.rpt \
    -output_maze          $level_dir/reports/5_2_route.maze.log \
    -drc_report_iter_step 1  \
    -droute_end_iter      $::env(ROUTE_ITERATIONS) \
    -verbose 1

# Filler cells
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Checks
# A route with violations is kept for inspection under another name, so
# that make does not take it for a finished stage.
check_antennas -report_file $level_dir/reports/5_2_route.antenna.rpt
set violations [detailed_route_num_drvs]
utl::info FLW 114 "Detailed route ends with $violations violations."
if {$violations > 0} {
    write_db $level_dir/5_2_route_failed.odb
    error "$violations routing violations remain, see $level_dir/reports/5_2_route.drc.rpt"
}
save_stage 5_2_route

# Timing on extracted wires
# The database is written first, because extraction drops the router's
# patches.
extract_corners $level_dir/5_2_route.spef
report_clock_tree 5_2_route
report_timing_stage 5_2_route
