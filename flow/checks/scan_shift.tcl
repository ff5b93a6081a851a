# ============================================================================
# scan_shift.tcl : netlist, chain trace and shift testbench of a level
# ============================================================================

# Run as: LEVEL=marshal_lane ODB=build/marshal_lane/3_3_place.odb \
#         OUT_DIR=build/checks/scan/marshal_lane \
#         openroad -no_init -no_splash -exit flow/checks/scan_shift.tcl
# A partition's chains are taken from OUT_DIR/../PARTITION/chains.txt, so
# the partitions are traced before the top.

set level   $::env(LEVEL)
set odb     $::env(ODB)
set out_dir $::env(OUT_DIR)
set pattern 128

if {![file readable $odb]} {
    puts "SCAN FAIL: no database at $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    puts "SCAN FAIL: $odb does not hold $level"
    exit 1
}
file mkdir $out_dir

# Taps, fillers and decaps have no cell model
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out_dir/netlist.v

# Partitions, the blocks with scan ports, whose netlists join the simulation
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm scan_in\[0\]] ne "NULL"} {
        lappend partitions [$master getName]
    }
}
set handle [open $out_dir/partitions.txt w]
foreach master [lsort -unique $partitions] {
    puts $handle $master
}
close $handle

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

# Loads of a net that continue a chain: the SI pin of a scan flop, a
# scan_out port, a partition's scan_in pin, or a buffer or inverter that
# leads to one of them. Returns a list of {kind object inversions}.
proc chain_loads {net depth} {
    if {$depth > 32} {
        error "buffer tree deeper than 32 on net [$net getName]"
    }
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
            lappend loads [list port $bterm 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        set name   [$master getName]
        if {[$master isBlock]} {
            if {[regexp {^scan_in\[\d+\]$} $pin]} {
                lappend loads [list block $iterm 0]
            }
        } elseif {[string match SDFH* $name]} {
            if {$pin eq "SI"} {
                lappend loads [list flop $inst 0]
            }
        } elseif {[regexp {^(BUF|HB|INV)} $name kind]} {
            set inverts [expr {$kind eq "INV"}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach load [chain_loads [$output getNet] [expr {$depth + 1}]] {
                        lassign $load load_kind object inversions
                        lappend loads [list $load_kind $object [expr {$inversions + $inverts}]]
                    }
                }
            }
        }
    }
    return $loads
}

# Chain lengths of the partitions, from their own traces
proc partition_chains {master} {
    set file [file join [file dirname $::out_dir] $master chains.txt]
    if {![file readable $file]} {
        error "no chain trace of partition $master at $file"
    }
    set handle [open $file]
    set chains [dict create]
    foreach line [split [read $handle] \n] {
        if {[regexp {^chain (\d+) length (\d+) inversions (\d+)} $line -> chain length inversions]} {
            dict set chains $chain [list $length $inversions]
        }
    }
    close $handle
    return $chains
}

set chains    {}
set traced    [dict create]
set passed    [dict create]
set failures  0
set scan_in_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        lappend scan_in_ports [list $chain $bterm]
    }
}
if {[llength $scan_in_ports] == 0} {
    puts "SCAN FAIL: $level has no scan_in port"
    exit 1
}

foreach entry [lsort -integer -index 0 $scan_in_ports] {
    lassign $entry chain bterm
    set length     0
    set inversions 0
    set net        [$bterm getNet]
    set fault      ""
    while {$fault eq ""} {
        if {$net eq "NULL"} {
            set fault "open after $length flops"
            break
        }
        set loads [chain_loads $net 0]
        if {[llength $loads] != 1} {
            set fault "[llength $loads] continuations on net [$net getName] after $length flops"
            break
        }
        lassign [lindex $loads 0] kind object extra
        incr inversions $extra
        switch $kind {
            port {
                if {[$object getName] ne "scan_out\[$chain\]"} {
                    set fault "ends at [$object getName]"
                }
                break
            }
            flop {
                if {[dict exists $traced [$object getName]]} {
                    set fault "passes [$object getName] twice"
                    break
                }
                dict set traced [$object getName] $chain
                incr length
                incr inversions
                set net [[$object findITerm QN] getNet]
            }
            block {
                set inst [$object getInst]
                regexp {\[(\d+)\]} [[$object getMTerm] getName] -> inner
                if {[dict exists $passed [$inst getName]/$inner]} {
                    set fault "passes chain $inner of [$inst getName] twice"
                    break
                }
                dict set passed [$inst getName]/$inner $chain
                set inner_chains [partition_chains [[$inst getMaster] getName]]
                if {![dict exists $inner_chains $inner]} {
                    set fault "partition chain $inner of [$inst getName] was not traced"
                    break
                }
                lassign [dict get $inner_chains $inner] inner_length inner_inversions
                incr length $inner_length
                incr inversions $inner_inversions
                set net [[$inst findITerm scan_out\[$inner\]] getNet]
            }
        }
    }
    if {$fault eq "" && $length == 0} {
        set fault "holds no flop"
    }
    if {$fault ne ""} {
        puts "FAIL chain $chain: $fault"
        incr failures
        continue
    }
    lappend chains [list $chain $length $inversions]
}

# Every scan flop of the level lies on exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops != [dict size $traced]} {
    puts "FAIL chains hold [dict size $traced] of $scan_flops scan flops"
    incr failures
}

set handle [open $out_dir/chains.txt w]
foreach entry $chains {
    lassign $entry chain length inversions
    puts $handle "chain $chain length $length inversions $inversions"
}
close $handle

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Every chain shifts a pattern of its own, from a 32-bit LFSR seeded by the
# chain number. After a chain's length in cycles, scan_out must repeat its
# scan_in, inverted once for each stage and inverter on the way.
set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        set width [expr {$index + 1}]
    } else {
        set base  $name
        set width 0
    }
    if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
        dict set widths $base $width
    }
    dict set directions $base [$bterm getIoType]
}

set longest 0
foreach entry $chains {
    set longest [expr {max($longest, [lindex $entry 1])}]
}

set tb [open $out_dir/scan_tb.v w]
puts $tb "`timescale 1ns/1ps"
puts $tb "module scan_tb;"
dict for {base width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    if {[dict get $directions $base] eq "INPUT"} {
        puts $tb "    reg  $range$base;"
    } else {
        puts $tb "    wire $range$base;"
    }
}
puts $tb "    reg  clock = 1'b0;"
puts $tb "    integer cycle = 0;"
puts $tb "    integer failures = 0;"
puts $tb "    $level dut ("
set connections {}
dict for {base width} $widths {
    lappend connections "        .$base ($base)"
}
puts $tb [join $connections ",\n"]
puts $tb "    );"
puts $tb "    always #5 clock = ~clock;"
dict for {base width} $widths {
    if {[dict get $directions $base] ne "INPUT"} {
        continue
    }
    if {$base in {core_clk hclk}} {
        puts $tb "    always @(*) $base = clock;"
    } elseif {$base in {scan_en core_rst_n hresetn}} {
        puts $tb "    initial $base = 1'b1;"
    } elseif {$base ne "scan_in"} {
        puts $tb "    initial $base = 0;"
    }
}
foreach entry $chains {
    lassign $entry chain length inversions
    puts $tb "    reg \[31:0\] lfsr_$chain = 32'd[expr {$chain * 7919 + 1}];"
    puts $tb "    reg \[$length:0\] sent_$chain = 0;"
    puts $tb "    integer wrong_$chain = 0;"
}
puts $tb "    always @(negedge clock) begin"
foreach entry $chains {
    lassign $entry chain length inversions
    set parity [expr {$inversions % 2}]
    puts $tb "        if (cycle >= $length && cycle < $length + $pattern && scan_out\[$chain\] !== (sent_$chain\[[expr {$length - 1}]\] ^ 1'b$parity)) begin"
    puts $tb "            wrong_$chain = wrong_$chain + 1;"
    puts $tb "        end"
    puts $tb "        lfsr_$chain = {lfsr_$chain\[30:0\], lfsr_$chain\[31\] ^ lfsr_$chain\[21\] ^ lfsr_$chain\[1\] ^ lfsr_$chain\[0\]};"
    puts $tb "        scan_in\[$chain\] = lfsr_$chain\[0\];"
    puts $tb "        sent_$chain = {sent_$chain\[[expr {$length - 1}]:0\], lfsr_$chain\[0\]};"
}
puts $tb "        cycle = cycle + 1;"
puts $tb "    end"
puts $tb "    initial begin"
puts $tb "        scan_in = 0;"
puts $tb "        wait (cycle == $longest + $pattern + 1);"
foreach entry $chains {
    lassign $entry chain length inversions
    puts $tb "        if (wrong_$chain == 0) begin"
    puts $tb "            \$display(\"PASS chain $chain: $length flops, $pattern bits shifted through\");"
    puts $tb "        end else begin"
    puts $tb "            \$display(\"FAIL chain $chain: $length flops, %0d of $pattern bits wrong\", wrong_$chain);"
    puts $tb "            failures = failures + 1;"
    puts $tb "        end"
}
puts $tb "        if (failures == 0) \$display(\"SCAN PASS: [llength $chains] chains\");"
puts $tb "        else \$display(\"SCAN FAIL: %0d of [llength $chains] chains\", failures);"
puts $tb "        \$finish(0);"
puts $tb "    end"
puts $tb "endmodule"
close $tb

foreach entry $chains {
    lassign $entry chain length inversions
    puts "TRACE chain $chain: $length flops, $inversions inversions"
}
if {$failures > 0} {
    puts "SCAN FAIL: $failures chain faults in the trace"
    exit 1
}
exit 0
