# ============================================================================
# marshal_packer.tcl : packer partition constraints of both modes
# ============================================================================

set_units -time ps -capacitance fF

source [file join $constraint_dir core_clk.tcl]
source [file join $constraint_dir derates.tcl]

# Reorder SRAMs
# The macro has a typical view only, so its delays are widened by 10% each
# way instead of the 5% of the kit's cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_64x256]

source [file join $constraint_dir boundary.tcl]

# In func mode the partition's scan ports get half the period outside, so
# that the top's own 10% and its wire to the partition pin fit in front of
# the path to the first or from the last flop of a chain.
set scan_chains {core_clk {0 1 2 3}}
set scan_share  [expr {$constraint_mode eq "func" ? 0.5 : 0.1}]
source [file join $constraint_dir scan.tcl]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every packer port but str_ready is registered at its pin.  The register
# and one buffer keep 153 ps of the cycle, and the top-level side of each
# port gets 790 ps.
set outside          [at_mean_arrival core_clk]
set partition_budget 790

# Every input but str_ready is driven by a pin register of the top or of
# a lane, whose clock-to-output and port buffer take at least 35 ps at the
# fast corner.  A minimum of 0 would ask the input pin registers for hold
# buffers that their setup budget cannot carry.
set partition_hold   35

# Synchronized core reset
set_input_delay  {*}$outside -max $partition_budget [get_ports core_rst_n]
set_input_delay  {*}$outside -min $partition_hold    [get_ports core_rst_n]

# Result input from the four lanes
set_input_delay  {*}$outside -max $partition_budget [get_ports -filter "direction == input" res_*]
set_input_delay  {*}$outside -min $partition_hold    [get_ports -filter "direction == input" res_*]
set_output_delay {*}$outside -max $partition_budget [get_ports res_hold]
set_output_delay {*}$outside -min 0                 [get_ports res_hold]

# Oldest tag to the distributor
set_output_delay {*}$outside -max $partition_budget [get_ports head_tag]
set_output_delay {*}$outside -min 0                 [get_ports head_tag]

# String output
set_output_delay {*}$outside -max $partition_budget [get_ports -filter "direction == output" str_*]
set_output_delay {*}$outside -min 0                 [get_ports -filter "direction == output" str_*]

# str_ready drives the output stage without a pin register.  Its outside is
# the writer's 470 ps plus about 80 ps of top-level wire and port buffer,
# and the packer keeps the remaining 365 ps for the hold-or-load decision.
set str_ready_budget 550
set_input_delay  {*}$outside -max $str_ready_budget [get_ports str_ready]
set_input_delay  {*}$outside -min 0                 [get_ports str_ready]
