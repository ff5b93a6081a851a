# ============================================================================
# abstract.tcl : LEF and one corner's Liberty of a placed partition
# ============================================================================

# The session loads one corner only, and the SDC leaves out its driving
# cells (TIMING_MODEL_VIEW), so no arc carries the clock port's driver.
source [file join [file dirname [info script]] setup.tcl]
load_stage 3_3_place
estimate_parasitics -placement

set corner $::env(CORNER)
file mkdir $level_dir/abstract
write_timing_model -library_name ${level}_$corner $level_dir/abstract/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/abstract/$level.lef
}
