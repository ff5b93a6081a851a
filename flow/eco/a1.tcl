# ============================================================================
# a1.tcl : revision A1 patch on the routed A0 database
# ============================================================================

# Every cell keeps its master and place. The patch moves spare pins
# only, and only the nets it touches lose their wires, of which each keeps
# what still joins its pins. eco_route.tcl routes the rest from M2 up.
set ::clock_tree_built 1
source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]
source $flow_dir/common/route_procs.tcl
source $flow_dir/eco/eco_procs.tcl

read_db $::env(A0_ODB)
read_constraints
apply_settings
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set before [eco_cell_places]

# Spares that an earlier run found unfit
# A spare whose input takes a signal, where the A0 tie wiring runs on
# through that input's via to other pins, cannot lose the via without a
# change to M1, and the tie's wiring left beside the pin crowds the new
# route. Such spares are listed and the patch is made again without them.
set avoid_file $level_dir/6_eco_avoid.txt
if {[file exists $avoid_file]} {
    set handle [open $avoid_file]
    set ::eco_avoid [string trim [read $handle]]
    close $handle
}
utl::info FLW 162 "A1: [llength $::eco_avoid] spares left out ([join $::eco_avoid {, }])."

# Patch
global_route -start_incremental
eco_apply_patch $::env(PATCH_DIR)
foreach name $::eco_used {
    [$block findInst $name] setDoNotTouch 1
}

# Spares used against the change's budget
utl::info FLW 145 "A1: $::eco_gates gates and $::eco_flops flops of spares used, against $::env(ECO_GATE_BUDGET) and $::env(ECO_FLOP_BUDGET)."
if {$::eco_gates > $::env(ECO_GATE_BUDGET) || $::eco_flops > $::env(ECO_FLOP_BUDGET)} {
    error "ECO: the patch takes more spares than its budget"
}

# Cells unchanged
set after [eco_cell_places]
if {[dict size $after] != [dict size $before]} {
    error "ECO: [dict size $before] cells before the patch, [dict size $after] after"
}
dict for {name place} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} {
        error "ECO: cell $name changed from $place"
    }
}

# A0 wiring that the touched nets keep
set plan [eco_keep_plan [file rootname $::env(A0_ODB)].def]

set clashes [lsort -unique [lsearch -all -inline $::eco_clashes spare_*]]
if {[llength $clashes] > 0} {
    set handle [open $avoid_file a]
    puts $handle [join $clashes \n]
    close $handle
    utl::warn FLW 163 "A1: [join $clashes {, }] would change M1 at a tie via, left out of the next run."
    exit
}

# Wires of the touched nets
set removed 0
dict for {name net} $::eco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
utl::info FLW 141 "A1: [llength $::eco_used] spares used ([join $::eco_used {, }]), [dict size $::eco_touched] nets touched, $removed wires removed."
global_route -end_incremental

# Patched database and the plan of the touched nets, which eco_route.tcl
# routes and a1_final.tcl wires
save_stage 6_eco_patch
eco_write_plan $plan $level_dir/6_eco_plan.txt

# M2 patches that eco_keep_plan drew at kept vias, by net, which the rule
# check of a1_final.tcl treats as new wiring
set handle [open $level_dir/6_eco_patches.txt w]
foreach patch $::eco_patches {
    puts $handle $patch
}
close $handle

