# ============================================================================
# hclk.tcl : AHB-Lite fabric clock, uncertainty and propagation
# ============================================================================

create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# Clock tree
# Before the tree is built, the clock port alone drives every sink, and its
# slew would be read far outside the tables of a partition's view.  The
# ideal clock gets the slew of a built tree instead.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks hclk]
} else {
    set_clock_transition 30 [get_clocks hclk]
}
