# ============================================================================
# scan.tcl : scan enable by mode and scan port budgets
# ============================================================================

# Scan enable
# Sign-off holds scan_en in each mode.  The flow reads the functional file
# with SCAN_ENABLE_FREE set, so that shift paths get hold repair in the same
# run as functional paths.
set scan_enable_free [expr {$constraint_mode eq "func" && [info exists ::env(SCAN_ENABLE_FREE)]}]
if {$constraint_mode eq "shift"} {
    # Shift mode: every flop loads from its scan input.
    set_case_analysis 1 [get_ports scan_en]
} elseif {!$scan_enable_free} {
    # Functional mode: scan_en is held low, as the interface requires.
    set_case_analysis 0 [get_ports scan_en]
}

# Scan port budgets
# The tester drives and samples each chain at 10% of its clock's period on
# either side, and a level sets its share in scan_share.  In func mode the
# chain ends carry no data, but the scan input checks of the flops do not
# depend on scan_en, so those paths are timed against the functional period.
source /opt/signoff/sdc.tcl
foreach {clock chains} $scan_chains {
    set outside     [at_mean_arrival $clock]
    set scan_budget [expr {$scan_share * [set ${clock}_period]}]
    foreach chain $chains {
        set_input_delay  {*}$outside -max $scan_budget [get_ports "scan_in\[$chain\]"]
        set_input_delay  {*}$outside -min 0            [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0            [get_ports "scan_out\[$chain\]"]
    }
}

# Scan enable budget, flow only
if {$scan_enable_free} {
    set outside     [at_mean_arrival core_clk]
    set scan_budget [expr {0.1 * $core_clk_period}]
    set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$outside -min 0            [get_ports scan_en]

    # scan_en only changes between the last shift and a capture, and the
    # tester leaves one shift period (10,000 ps) between them.  Its paths
    # are bounded by that period instead of the functional one, so that the
    # flow does not build its fanout tree for 943 ps.
    set_max_delay 10000 -from [get_ports scan_en]
}
