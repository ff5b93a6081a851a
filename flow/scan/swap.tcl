# ============================================================================
# swap.tcl : replace DFFHQN flops by SDFH scan flops
# ============================================================================

# SDFH has two more pins than DFFHQN, so odb cannot swap the master in
# place. Each flop is rebuilt under its own name with D, CLK and QN moved
# over, SE on scan_en, and SI left open for stitching after placement.

set block     [ord::get_db_block]
set scan_en   [[$block findBTerm scan_en] getNet]
set swapped   0

foreach flop [$block getInsts] {
    set name [[$flop getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        continue
    }
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set flop_name [$flop getName]
    set scan_flop [odb::dbInst_create $block $master ${flop_name}_scan]
    foreach term {D CLK QN} {
        set net [[$flop findITerm $term] getNet]
        [$flop findITerm $term] disconnect
        [$scan_flop findITerm $term] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en
    odb::dbInst_destroy $flop
    $scan_flop rename $flop_name
    incr swapped
}

utl::info FLW 101 "Scan swap: $swapped flops replaced by SDFH."
