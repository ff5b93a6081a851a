# ============================================================================
# core_clk.tcl : core clock, uncertainty and propagation
# ============================================================================

create_clock -name core_clk -period $core_clk_period [get_ports core_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Clock tree
# Before the tree is built, the clock port alone drives every sink, and its
# slew would be read far outside the tables of a partition's view.  The
# ideal clock gets the slew of a built tree instead.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
} else {
    set_clock_transition 30 [get_clocks core_clk]
}
