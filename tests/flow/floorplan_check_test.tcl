# ============================================================================
# floorplan_check_test.tcl : floorplan check against broken database copies
# ============================================================================

set check_script [file normalize flow/checks/floorplan_check.tcl]
set work_dir     build/tests/floorplan_check

# ----------------------------------------------------------------------------
# Fault writer
# ----------------------------------------------------------------------------

# The driver below runs this script again with FAULT set to write each
# broken copy, since one OpenROAD session reads one database.
if {[info exists ::env(FAULT)]} {
    read_db $::env(ODB)
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set shift [expr {5 * $dbu}]
    switch $::env(FAULT) {
        moved_macro {
            # The first macro leaves its place by 5 um
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock]} {
                    set status [$inst getPlacementStatus]
                    $inst setPlacementStatus PLACED
                    set box [$inst getBBox]
                    if {$::env(LEVEL) eq "marshal_top"} {
                        $inst setLocation [$box xMin] [expr {[$box yMin] + $shift}]
                    } else {
                        $inst setLocation [expr {[$box xMin] + $shift}] [expr {[$box yMin] - $shift}]
                    }
                    $inst setPlacementStatus $status
                    break
                }
            }
        }
        flipped_macro {
            # The first macro is mirrored, so its pins face the other way
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock]} {
                    set status [$inst getPlacementStatus]
                    $inst setPlacementStatus PLACED
                    $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
                    $inst setPlacementStatus $status
                    break
                }
            }
        }
        pin_on_wrong_edge {
            # One north pin goes to the middle of the south edge
            set pattern [dict get {marshal_lane in_* marshal_packer res_* marshal_top col_*} $::env(LEVEL)]
            foreach bterm [$block getBTerms] {
                if {[string match $pattern [$bterm getName]]} {
                    set die [$block getDieArea]
                    set x   [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
                    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 0] -pin_size {0.024 0.048} -force_to_die_boundary
                    break
                }
            }
        }
        added_cells {
            # Buffers worth 2% of the core area join the netlist unplaced
            set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
            set core   [$block getCoreArea]
            set needed [expr {0.02 * [$core dx] * [$core dy]}]
            set size   [expr {double([$master getWidth]) * [$master getHeight]}]
            for {set index 0} {$index * $size < $needed} {incr index} {
                odb::dbInst_create $block $master added_buffer_$index
            }
        }
        unscanned_flop {
            # One scan flop loses its scan enable
            foreach inst [$block getInsts] {
                if {[string match SDFH* [[$inst getMaster] getName]]} {
                    [$inst findITerm SE] disconnect
                    break
                }
            }
        }
    }
    write_db $::env(OUT)
    exit 0
}

# ----------------------------------------------------------------------------
# Driver
# ----------------------------------------------------------------------------

# Runs the check on a database: {exit status, {check statuses}}
proc run_check {odb} {
    set ::env(ODB) $odb
    set status [catch {exec openroad -exit -no_init $::check_script 2>@1} output]
    set code   [expr {$status ? 1 : 0}]
    set lines  {}
    foreach line [split $output "\n"] {
        if {[regexp {^(PASS|FAIL|INFO|N/A)\s+(\S+)} $line -> verdict name]} {
            dict lappend lines $name $verdict
        }
    }
    return [list $code $lines]
}

set passed 0
set failed 0

proc outcome {ok text} {
    if {$ok} {
        incr ::passed
        puts "PASS $text"
    } else {
        incr ::failed
        puts "FAIL $text"
    }
}

foreach variable {LEVEL ODB} {
    if {![info exists ::env($variable)]} {
        puts "FAIL $variable is not set"
        puts "0 passed, 1 failed"
        exit 1
    }
}
set original $::env(ODB)
if {![file readable $original]} {
    puts "FAIL cannot read $original"
    puts "0 passed, 1 failed"
    exit 1
}
file mkdir $work_dir

lassign [run_check $original] code reference
outcome [dict size $reference] "original database checked ([expr {$code ? {it fails some checks} : {all checks pass}}])"

# A missing database cannot be checked, and that must fail
lassign [run_check $work_dir/missing.odb] code lines
outcome [expr {$code != 0 && [dict exists $lines setup]}] "missing database fails the check"

# Fault and the check that must catch it, by level
set faults {
    moved_macro       {marshal_lane macro_place marshal_packer macro_place marshal_top macro_row}
    flipped_macro     {marshal_lane macro_place marshal_packer macro_place marshal_top macro_row}
    pin_on_wrong_edge {marshal_lane pins_north marshal_packer pins_north marshal_top pins_north}
    unscanned_flop    {marshal_lane scan_enable marshal_packer scan_enable marshal_top scan_enable}
    added_cells       {marshal_lane utilization marshal_packer utilization marshal_top {}}
}
dict for {fault caught_by} $faults {
    set item   [dict get $caught_by $::env(LEVEL)]
    if {$item eq ""} {
        puts "N/A  $fault: no item covers it at $::env(LEVEL)"
        continue
    }
    set broken $work_dir/$::env(LEVEL).$fault.odb
    set ::env(FAULT) $fault
    set ::env(ODB)   $original
    set ::env(OUT)   $broken
    set status [catch {exec openroad -exit -no_init [info script] 2>@1} output]
    unset ::env(FAULT)
    if {$status || ![file exists $broken]} {
        outcome 0 "$fault: the broken copy could not be written: [lindex [split $output \n] end]"
        continue
    }
    lassign [run_check $broken] code lines
    set before [expr {[dict exists $reference $item] ? [dict get $reference $item] : "missing"}]
    set after  [expr {[dict exists $lines $item] ? [dict get $lines $item] : "missing"}]
    set ok     [expr {$code != 0 && "FAIL" ni $before && "FAIL" in $after}]
    outcome $ok "$fault: $item [join $before /] on the original, [join $after /] on the broken copy"
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
