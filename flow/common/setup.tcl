# ============================================================================
# setup.tcl : views, corners and settings read by every stage
# ============================================================================

set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set platform  $::env(PLATFORM_DIR)
set flow_dir  [file dirname [file dirname [file normalize [info script]]]]

set_thread_count $::env(THREADS)

# Liberty warnings on output-pin timing groups of the kit, and a line for
# each pin that the pin placer moves onto its track
suppress_message STA 1212
suppress_message PPL 70

# Physical views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Timing views by corner
# A partition's abstract is written with its one corner loaded.
if {[info exists ::env(CORNER)]} {
    set corners [list $::env(CORNER)]
} else {
    set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
    foreach part $::env(PARTITIONS) {
        read_liberty -corner $corner $::env(BUILD)/$part/abstract/${part}_$corner.lib
    }
}

source $flow_dir/common/procs.tcl
