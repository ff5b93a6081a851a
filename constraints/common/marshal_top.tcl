# ============================================================================
# marshal_top.tcl : top-level constraints of both modes
# ============================================================================

set_units -time ps -capacitance fF

source [file join $constraint_dir core_clk.tcl]
source [file join $constraint_dir hclk.tcl]
source [file join $constraint_dir derates.tcl]
source [file join $constraint_dir boundary.tcl]

# Chains 0 to 19 are the partitions', 20 the top's core_clk flops and 21
# its hclk flops.
set scan_chains {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20} hclk {21}}
set scan_share  0.1
source [file join $constraint_dir scan.tcl]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# Column input
set_input_delay  {*}$core_outside -max 380  [get_ports -filter "direction == input" col_*]
set_input_delay  {*}$core_outside -min 0    [get_ports -filter "direction == input" col_*]
set_output_delay {*}$core_outside -max 380  [get_ports col_ready]
set_output_delay {*}$core_outside -min 0    [get_ports col_ready]

# String output
set_output_delay {*}$core_outside -max 470  [get_ports -filter "direction == output" str_*]
set_output_delay {*}$core_outside -min 0    [get_ports -filter "direction == output" str_*]
set_input_delay  {*}$core_outside -max 470  [get_ports str_ready]
set_input_delay  {*}$core_outside -min 0    [get_ports str_ready]

# AHB-Lite slave and its reset
set_input_delay  {*}$hclk_outside -max 1000 [get_ports -filter "direction == input" ahb_*]
set_input_delay  {*}$hclk_outside -min 0    [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$hclk_outside -max 1000 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$hclk_outside -min 0    [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$hclk_outside -max 1000 [get_ports hresetn]
set_input_delay  {*}$hclk_outside -min 0    [get_ports hresetn]

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# One functional core_clk period, in every mode
set crossing_bound 943

# core_rst_n has no clock and only feeds the first stage of the reset
# synchronizer.  Bounding its wire to one core_clk period means a release is
# seen at most one edge late, which the two-cycle minimum reset pulse covers.
# Its hold is cut because the synchronizer absorbs any arrival.  The input
# delay of 0 only gives the bound a start, so that no endpoint is left
# unclocked.
set_input_delay  -clock core_clk 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# hclk and core_clk are asynchronous.  Every crossing is a synchronizer or a
# register held stable until a synchronized handshake qualifies it, which
# takes at least two cycles of the receiving clock.  Bounding every crossing
# to one core_clk period keeps the data settled before it is qualified.
# Hold is cut because the clocks have no phase relation.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk]     -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk]     -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

