#!/usr/bin/env tclsh
# ============================================================================
# vectors.tcl : operand and digit records for the lane_core unit bench
# ============================================================================

# Usage: tclsh vectors.tcl OUTPUT_DIRECTORY [SEED] [COUNT]
# Writes table.hex, extremes.vec, random.vec and workload.vec. The expected
# records come from the reference model, independently of the RTL.

set here [file dirname [file normalize [info script]]]
source [file join $here .. .. .. model marshal_model.tcl]
source [file join $here .. .. case_library.tcl]

set output_directory [lindex $argv 0]
set seed  [expr {[llength $argv] > 1 ? [lindex $argv 1] : 1}]
set count [expr {[llength $argv] > 2 ? [lindex $argv 2] : 2000}]
expr {srand($seed)}
file mkdir $output_directory

proc random_bits {count} {
    set value 0
    for {set i 0} {$i < $count} {incr i 16} {
        set value [expr {($value << 16) | int(rand() * 65536)}]
    }
    return [expr {$value & ((1 << $count) - 1)}]
}

proc double_bits {value} {
    binary scan [binary format d $value] w bits
    return [expr {$bits & 0xFFFFFFFFFFFFFFFF}]
}

proc float_bits {value} {
    binary scan [binary format r $value] i bits
    return [expr {$bits & 0xFFFFFFFF}]
}

# ============================================================================
# Records
# ============================================================================

# One line: type class sign null error mantissa exponent sticky lower_half,
# then the expected error, fallback, null, value and decimal exponent
proc record {type class sign null error mantissa exponent sticky lower {expect_error 0} {expect_fallback 0} {value 0} {exponent10 0}} {
    return [format "%d %d %d %d %d %016llx %d %d %d %d %d %d %016llx %d" \
        $type $class $sign $null $error $mantissa $exponent $sticky $lower \
        $expect_error $expect_fallback $null $value $exponent10]
}

# Binary64 or binary32 print, fields as the scanner gives them
proc print_record {type bits} {
    if {$type == 0} {
        set fraction_bits 52
        set exponent_bits 11
        set decimal [marshal::decimal_f64 $bits]
    } else {
        set fraction_bits 23
        set exponent_bits 8
        set decimal [marshal::decimal_f32 $bits]
    }
    set bias     [expr {(1 << ($exponent_bits - 1)) - 1}]
    set sign     [expr {($bits >> ($exponent_bits + $fraction_bits)) & 1}]
    set field    [expr {($bits >> $fraction_bits) & ((1 << $exponent_bits) - 1)}]
    set fraction [expr {$bits & ((1 << $fraction_bits) - 1)}]
    switch [dict get $decimal class] {
        nan      { return [record $type 3 $sign 0 0 0 0 0 0] }
        infinity { return [record $type 2 $sign 0 0 0 0 0 0] }
        zero     { return [record $type 1 $sign 0 0 0 0 0 0] }
    }
    if {$field == 0} {
        set mantissa $fraction
        set exponent [expr {1 - $bias - $fraction_bits}]
    } else {
        set mantissa [expr {$fraction | (1 << $fraction_bits)}]
        set exponent [expr {$field - $bias - $fraction_bits}]
    }
    set lower  [expr {$fraction == 0 && $field > 1}]
    set digits [dict get $decimal digits]
    set exponent10 [expr {[dict get $decimal exponent] - [string length $digits] + 1}]
    return [record $type 0 $sign 0 0 $mantissa $exponent 0 $lower 0 0 $digits $exponent10]
}

proc parse_record {text} {
    set fields [marshal::scan_text $text]
    set result [marshal::parse $text]
    set sign   [dict get $fields sign]
    set class  [dict get {number 0 zero 1 infinity 2 nan 3 error 0} [dict get $fields class]]
    set error  [expr {[dict get $fields class] eq "error"}]
    return [record 3 $class $sign 0 $error [dict get $fields w] [dict get $fields q] \
        [dict get $fields sticky] 0 [dict get $result error] [dict get $result fallback] \
        [expr {[dict get $result fallback] ? 0 : [dict get $result bits]}]]
}

proc rescale_record {x d} {
    set result [marshal::rescale $x $d]
    set value  [expr {[dict get $result value] & 0xFFFFFFFFFFFFFFFF}]
    return [record 4 0 [expr {$x < 0}] 0 0 [expr {$x & 0xFFFFFFFFFFFFFFFF}] $d 0 0 \
        [dict get $result error] 0 $value]
}

proc integer_record {x} {
    set magnitude [expr {abs($x)}]
    return [record 2 0 [expr {$x < 0}] 0 0 $magnitude 0 0 0 0 0 $magnitude]
}

proc write_case {name lines} {
    global output_directory
    set channel [open [file join $output_directory $name.vec] w]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
}

# ============================================================================
# Table
# ============================================================================

set channel [open [file join $output_directory table.hex] w]
for {set index 0} {$index < 768} {incr index} {
    puts $channel [format %032llx [marshal::table_entry $index]]
}
close $channel

# ============================================================================
# Extreme operands
# ============================================================================

set lines {}
foreach bits {0x7FEFFFFFFFFFFFFF 0x0010000000000000 0x000FFFFFFFFFFFFF 0x0000000000000001
              0x0000000000000002 0x8000000000000000 0x0000000000000000 0x7FF0000000000000
              0xFFF0000000000000 0x7FF8000000000001 0xFFFFFFFFFFFFFFFF 0x4340000000000000
              0x4330000000000001 0x0020000000000000 0x001FFFFFFFFFFFFF} {
    lappend lines [print_record 0 $bits]
}
foreach value {1.0 0.3 -123.456 1e23 9007199254740993.0 5e-324 2.4703282292062328e-324
               0.1 2.0 3.0 1e21 1e22 123456789012345678.0 -0.5 4.35 2.2250738585072014e-308} {
    lappend lines [print_record 0 [double_bits $value]]
}
for {set power -1074} {$power <= 1023} {incr power 3} {
    lappend lines [print_record 0 [double_bits [expr {2.0 ** $power}]]]
}
for {set power -323} {$power <= 308} {incr power} {
    lappend lines [print_record 0 [double_bits [expr "1e$power"]]]
}
for {set integer 1} {$integer < 100000} {set integer [expr {$integer * 3 + 1}]} {
    lappend lines [print_record 0 [double_bits [expr {double($integer)}]]]
}
foreach bits {0x7F7FFFFF 0x00800000 0x007FFFFF 0x00000001 0x3F800000 0x7F800000 0x7FC00000 0x80000000} {
    lappend lines [print_record 1 $bits]
}
foreach value {0.1 3.4028235e38 1.17549435e-38 16777216.0 16777217.0 0.3 1e10} {
    lappend lines [print_record 1 [float_bits $value]]
}
for {set power -149} {$power <= 127} {incr power 2} {
    lappend lines [print_record 1 [float_bits [expr {2.0 ** $power}]]]
}
foreach bits [float_edge_values] {
    lappend lines [print_record 1 $bits]
}
foreach text {9999999999999999999e-342 9999999999999999999e100 1.00000000000000011103 5e-324
              2.4703282292062328e-324 1e23 9007199254740993 1e308 1.7976931348623157e308
              1.7976931348623159e308 1e309 1e-400 2.2250738585072011e-308 4.9406564584124654e-324
              1e-342 1e-343 inf -Infinity nan -nan 0 -0.000e5 .5 5. 123.456e-7 +1e0
              12345678901234567890123 0.000000000000000000000000000001 18446744073709551616
              9223372036854775807 9223372036854775808e-19 1e-5 e5 1e 1.2.3} {
    lappend lines [parse_record $text]
}
set int_min [expr {-(1 << 63)}]
set int_max [expr {(1 << 63) - 1}]
foreach x [list 0 1 -1 5 -5 15 -15 25 -25 $int_max $int_min 123456789 -987654321 \
               1000000000000000000 -1000000000000000000 922337203685477580 -922337203685477580] {
    foreach d {-19 -18 -17 -10 -1 0 1 2 10 17 18 19} {
        lappend lines [rescale_record $x $d]
    }
}
foreach x [list 0 1 -1 $int_max $int_min 1234567890] {
    lappend lines [integer_record $x]
}
lappend lines [record 0 0 0 1 0 0 0 0 0]
lappend lines [record 3 0 0 0 1 0 0 0 0 1 0 0]
lappend lines [record 5 0 0 0 0 0 0 0 0 1 0 0]
lappend lines [record 7 0 0 0 0 0 0 0 0 1 0 0]
write_case extremes $lines

# ============================================================================
# Random operands of every type
# ============================================================================

set lines {}
for {set i 0} {$i < $count} {incr i} {
    lappend lines [print_record 0 [random_bits 64]]
    lappend lines [print_record 1 [random_bits 32]]
    set digits [expr {1 + int(rand() * 22)}]
    set text [random_bits 72]
    set text [string range "1$text" 0 [expr {$digits - 1}]]
    set exponent [expr {int(rand() * 700) - 360}]
    lappend lines [parse_record "${text}e$exponent"]
    set x [expr {([random_bits 64] ^ (1 << 63)) - (1 << 63)}]
    set x [expr {$x >> int(rand() * 64)}]
    lappend lines [rescale_record $x [expr {int(rand() * 41) - 20}]]
}
write_case random $lines

# ============================================================================
# Sustained workload of random binary64 patterns
# ============================================================================

set lines {}
for {set i 0} {$i < 5 * $count} {incr i} {
    lappend lines [print_record 0 [random_bits 64]]
}
write_case workload $lines
