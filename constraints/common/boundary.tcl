# ============================================================================
# boundary.tcl : drivers and loads at every port
# ============================================================================

# A timing model is written without drivers, because write_timing_model
# would count the clock port's driver into every arc of the view.
if {![info exists ::env(TIMING_MODEL_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 5 [all_outputs]
