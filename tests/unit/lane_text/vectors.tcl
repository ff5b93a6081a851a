#!/usr/bin/env tclsh
# ============================================================================
# vectors.tcl : scanner and emitter vectors for the lane text unit tests
# ============================================================================

# Usage: tclsh vectors.tcl OUTPUT_DIRECTORY [SEED]

set output_directory [lindex $argv 0]
set seed 1
if {[llength $argv] > 1} {
    set seed [lindex $argv 1]
}
expr {srand($seed)}

proc random_integer {limit} {
    return [expr {int(rand() * $limit)}]
}

proc random_bits {count} {
    set value 0
    for {set i 0} {$i < $count} {incr i 16} {
        set value [expr {($value << 16) | [random_integer 65536]}]
    }
    return [expr {$value & ((1 << $count) - 1)}]
}

proc hex64 {value} {
    return [format %016llx [expr {$value & 0xFFFFFFFFFFFFFFFF}]]
}

# ============================================================================
# Scanner: binary operands
# ============================================================================

# Fields of one binary value: error class sign mantissa exponent lower_half
proc binary_fields {type bits scale} {
    switch -- $type {
        0 {
            set sign     [expr {($bits >> 63) & 1}]
            set field    [expr {($bits >> 52) & 0x7FF}]
            set fraction [expr {$bits & 0xFFFFFFFFFFFFF}]
            set width    52
            set maximum  0x7FF
            set bias     1075
        }
        1 {
            set sign     [expr {($bits >> 31) & 1}]
            set field    [expr {($bits >> 23) & 0xFF}]
            set fraction [expr {$bits & 0x7FFFFF}]
            set width    23
            set maximum  0xFF
            set bias     150
        }
        2 {
            set sign [expr {($bits >> 63) & 1}]
            set magnitude $bits
            if {$sign} {
                set magnitude [expr {(1 << 64) - $bits}]
            }
            return [list 0 [expr {$bits == 0 ? 1 : 0}] $sign $magnitude 0 0]
        }
        4 {
            set d [expr {$scale >= 32 ? $scale - 64 : $scale}]
            set error [expr {($d > 18 || $d < -18) ? 1 : 0}]
            return [list $error [expr {$bits == 0 ? 1 : 0}] [expr {($bits >> 63) & 1}] $bits $d 0]
        }
        default {
            return [list 1 0 0 0 0 0]
        }
    }
    if {$field == $maximum} {
        set class [expr {$fraction == 0 ? 2 : 3}]
        return [list 0 $class $sign 0 0 0]
    }
    if {$field == 0} {
        set class [expr {$fraction == 0 ? 1 : 0}]
        return [list 0 $class $sign $fraction [expr {1 - $bias}] 0]
    }
    set lower_half [expr {($fraction == 0 && $field > 1) ? 1 : 0}]
    return [list 0 0 $sign [expr {(1 << $width) | $fraction}] [expr {$field - $bias}] $lower_half]
}

# ============================================================================
# Scanner: text reference parser
# ============================================================================

# Fields of one text value: error class sign w q sticky
proc text_fields {bytes} {
    set length 32
    for {set i 0} {$i < 32} {incr i} {
        if {[lindex $bytes $i] == 0} {
            set length $i
            break
        }
    }
    for {set i $length} {$i < 32} {incr i} {
        if {[lindex $bytes $i] != 0} {
            return [list 1 0 0 0 0 0]
        }
    }
    set text ""
    foreach byte [lrange $bytes 0 [expr {$length - 1}]] {
        append text [format %c $byte]
    }
    if {[regexp -nocase {^([+-]?)(inf|infinity|nan)$} $text -> sign word]} {
        set class [expr {[string equal -nocase $word nan] ? 3 : 2}]
        return [list 0 $class [expr {$sign eq "-"}] 0 0 0]
    }
    if {![regexp {^([+-]?)([0-9]*)(?:\.([0-9]*))?(?:[eE]([+-]?)([0-9]+))?$} $text -> sign integer fraction exponent_sign exponent]} {
        return [list 1 0 0 0 0 0]
    }
    if {$integer eq "" && $fraction eq ""} {
        return [list 1 0 0 0 0 0]
    }
    if {[regexp {[eE]} $text] && $exponent eq ""} {
        return [list 1 0 0 0 0 0]
    }
    set negative [expr {$sign eq "-"}]
    set significant [string trimleft "$integer$fraction" 0]
    if {$significant eq ""} {
        return [list 0 1 $negative 0 0 0]
    }
    set kept    [string range $significant 0 18]
    set dropped [string range $significant 19 end]
    set sticky  [expr {[string trimleft $dropped 0] ne "" ? 1 : 0}]
    set e [string trimleft $exponent 0]
    if {$e eq ""} {
        set e 0
    }
    if {[string length $e] > 6 || $e > 99999} {
        set e 99999
    }
    if {$exponent_sign eq "-"} {
        set e [expr {-$e}]
    }
    set q [expr {$e - [string length $fraction] + [string length $dropped]}]
    set w [expr {$kept}]
    return [list 0 0 $negative $w $q $sticky]
}

proc text_bytes {text} {
    set bytes {}
    foreach character [split $text ""] {
        lappend bytes [scan $character %c]
    }
    while {[llength $bytes] < 32} {
        lappend bytes 0
    }
    return [lrange $bytes 0 31]
}

proc random_digits {count} {
    set digits ""
    for {set i 0} {$i < $count} {incr i} {
        if {rand() < 0.3} {
            append digits 0
        } else {
            append digits [random_integer 10]
        }
    }
    return $digits
}

proc random_case {word} {
    set result ""
    foreach character [split $word ""] {
        if {rand() < 0.5} {
            append result [string toupper $character]
        } else {
            append result $character
        }
    }
    return $result
}

proc random_text {} {
    set pick [random_integer 10]
    set text ""
    if {$pick < 6} {
        if {rand() < 0.4} {
            append text [lindex {+ -} [random_integer 2]]
        }
        append text [random_digits [random_integer 24]]
        if {rand() < 0.6} {
            append text .
            append text [random_digits [random_integer 24]]
        }
        if {rand() < 0.5} {
            append text [lindex {e E} [random_integer 2]]
            if {rand() < 0.5} {
                append text [lindex {+ -} [random_integer 2]]
            }
            append text [random_digits [random_integer 9]]
        }
    } elseif {$pick < 8} {
        if {rand() < 0.5} {
            append text [lindex {+ -} [random_integer 2]]
        }
        set word [lindex {inf infinity nan inf infinit infinityy na} [random_integer 7]]
        append text [random_case $word]
    } else {
        set alphabet "0123456789.eE+-infatyINFATY x"
        set count [random_integer 12]
        for {set i 0} {$i < $count} {incr i} {
            append text [string index $alphabet [random_integer [string length $alphabet]]]
        }
    }
    set bytes [text_bytes $text]
    if {rand() < 0.05} {
        set place [random_integer 32]
        lset bytes $place [expr {1 + [random_integer 255]}]
    }
    return $bytes
}

# ============================================================================
# Emitter: expected strings
# ============================================================================

# Digits and exponent of a decimal string, value = digits * 10^exponent
proc decimal_record {text} {
    regexp {^-?([0-9]*)\.?([0-9]*)(?:e([+-]?[0-9]+))?$} $text -> integer fraction exponent
    if {$exponent eq ""} {
        set exponent 0
    }
    set digits [string trimleft "$integer$fraction" 0]
    set exponent [expr {$exponent - [string length $fraction]}]
    set trimmed [string trimright $digits 0]
    incr exponent [expr {[string length $digits] - [string length $trimmed]}]
    return [list $trimmed $exponent]
}

proc decimal_layout {negative digits exponent} {
    set text ""
    if {$negative} {
        append text -
    }
    if {$digits eq "" || $digits == 0} {
        return "${text}0E0"
    }
    append text [string index $digits 0]
    if {[string length $digits] > 1} {
        append text . [string range $digits 1 end]
    }
    append text E [expr {$exponent + [string length $digits] - 1}]
    return $text
}

proc string_hex {text} {
    binary scan $text H* hex
    return $hex
}

# ============================================================================
# Vector files
# ============================================================================

set scanner [open [file join $output_directory scanner.vec] w]
set emitter [open [file join $output_directory emitter.vec] w]
set tag 0

# Scanner line: type null scale tag end beats... : error class sign mantissa exponent sticky lower_half
proc scanner_binary {channel type bits scale null} {
    global tag
    lassign [binary_fields $type $bits $scale] error class sign mantissa exponent lower_half
    set beat_type [expr {$type == 4 ? 4 : $type}]
    puts $channel "$beat_type $null $scale [expr {$tag % 256}] [expr {$tag % 3 == 0}] 1 [hex64 $bits] : $error $class $sign [hex64 $mantissa] $exponent 0 $lower_half"
    incr tag
}

proc scanner_text {channel bytes null} {
    global tag
    lassign [text_fields $bytes] error class sign w q sticky
    set beats {}
    for {set b 0} {$b < 4} {incr b} {
        set value 0
        for {set j 7} {$j >= 0} {incr j -1} {
            set value [expr {($value << 8) | [lindex $bytes [expr {8 * $b + $j}]]}]
        }
        lappend beats [hex64 $value]
    }
    puts $channel "3 $null 0 [expr {$tag % 256}] [expr {$tag % 3 == 0}] 4 [join $beats { }] : $error $class $sign [hex64 $w] $q $sticky 0"
    incr tag
}

# Scanner: text edge cases
set edge_texts {
    "1" "0" "-0" "0.000" "1e" "." "-.5" "+inf" "NaN" "nan" "-Infinity" "INFINITY" "infinit"
    "infinityy" "+" "-" "" " 1" "1 " "1.00000000000000011103" "0000000000000000000000000001e-5"
    "1e99999999999999" "1e-0000000000000000000000005" "9999999999999999999e-342" "123.456e+7"
    "1.e5" ".e5" "e5" "1e+" "1e5.0" "1.2.3" "+-1" "1e+-5" "1e5e5" "--1" "0.0000000000000000000000000001"
    "12345678901234567890123456789012" "1234567890123456789" "12345678901234567891" "3.14159" "1E308"
    "-2.5E-3" "0e0" "00000" "inf0" "nan0" "+nan" "-nan" "INF" "iNfInItY" "i" "in" "na" "n" "x"
}
foreach text $edge_texts {
    scanner_text $scanner [text_bytes $text] 0
}
set bytes [text_bytes "12"]
lset bytes 5 0x31
scanner_text $scanner $bytes 0
set bytes [text_bytes "inf"]
lset bytes 31 0x20
scanner_text $scanner $bytes 0
scanner_text $scanner [text_bytes "garbage"] 1

# Scanner: binary edge cases
foreach bits {0 0x8000000000000000 0x3FF0000000000000 0x7FEFFFFFFFFFFFFF 0x0000000000000001
              0x000FFFFFFFFFFFFF 0x0010000000000000 0x0020000000000000 0x7FF0000000000000
              0xFFF0000000000000 0x7FF8000000000001 0xBFB999999999999A} {
    scanner_binary $scanner 0 $bits 0 0
}
foreach bits {0 0x80000000 0x3F800000 0x7F7FFFFF 0x00000001 0x00800000 0x01000000 0x7F800000 0x7FC00000} {
    scanner_binary $scanner 1 $bits 0 0
}
foreach bits {0 1 0xFFFFFFFFFFFFFFFF 0x8000000000000000 0x7FFFFFFFFFFFFFFF} {
    scanner_binary $scanner 2 $bits 0 0
}
foreach scale {0 18 19 46 45 63 31 32} {
    scanner_binary $scanner 4 0x123456789ABCDEF0 $scale 0
}
foreach type {5 6 7} {
    scanner_binary $scanner $type 0x1234 0 0
}
scanner_binary $scanner 0 0x3FF0000000000000 0 1

# Scanner: random values
for {set n 0} {$n < 4000} {incr n} {
    set pick [random_integer 10]
    if {$pick < 5} {
        scanner_text $scanner [random_text] [expr {rand() < 0.02}]
    } elseif {$pick < 7} {
        scanner_binary $scanner 0 [random_bits 64] 0 0
    } elseif {$pick < 8} {
        scanner_binary $scanner 1 [random_bits 32] 0 0
    } elseif {$pick < 9} {
        scanner_binary $scanner 2 [random_bits 64] 0 0
    } else {
        scanner_binary $scanner 4 [random_bits 64] [random_integer 64] 0
    }
}

# Emitter line: type class sign null error fallback value exponent tag end : length string
proc emitter_line {channel type class sign null error fallback value exponent text} {
    global tag
    puts $channel "$type $class $sign $null $error $fallback [hex64 $value] $exponent [expr {$tag % 256}] [expr {$tag % 5 == 0}] : [string length $text] [string_hex $text]"
    incr tag
}

proc emitter_double {channel value type} {
    set text [expr {double($value)}]
    set negative [string match -* $text]
    lassign [decimal_record [string trimleft $text -]] digits exponent
    if {$digits eq ""} {
        emitter_line $channel $type 1 $negative 0 0 0 0 0 [decimal_layout $negative 0 0]
    } else {
        emitter_line $channel $type 0 $negative 0 0 0 $digits $exponent [decimal_layout $negative $digits $exponent]
    }
}

proc emitter_integer {channel value} {
    set negative [expr {$value < 0}]
    set magnitude [expr {abs($value)}]
    emitter_line $channel 2 [expr {$value == 0}] $negative 0 0 0 $magnitude 0 $value
}

# Emitter: examples of the specification and edge cases
foreach value {1.0 0.3 -123.456 1.7976931348623157e308 4.9e-324 1e-1 1e22 123456789012345678 -0.0 0.0 1e-7 5e-324 2.2250738585072014e-308 9007199254740993 1e21 1e100 -1e-100} {
    emitter_double $emitter $value 0
}
emitter_line $emitter 1 0 0 0 0 0 34028235 31 "3.4028235E38"
emitter_line $emitter 1 0 0 0 0 0 1 -1 "1E-1"
emitter_line $emitter 1 0 1 0 0 0 1 -45 "-1E-45"
emitter_line $emitter 0 0 0 0 0 0 12345678901234567 -10 "1.2345678901234567E6"
emitter_line $emitter 0 0 1 0 0 0 99999999999999999 290 "-9.9999999999999999E306"
emitter_line $emitter 0 3 0 0 0 0 0 0 "NaN"
emitter_line $emitter 0 3 1 0 0 0 0 0 "NaN"
emitter_line $emitter 0 2 0 0 0 0 0 0 "Infinity"
emitter_line $emitter 0 2 1 0 0 0 0 0 "-Infinity"
emitter_line $emitter 1 2 1 0 0 0 0 0 "-Infinity"
emitter_line $emitter 0 1 0 0 0 0 0 0 "0E0"
emitter_line $emitter 0 1 1 0 0 0 0 0 "-0E0"
emitter_line $emitter 0 1 0 0 0 0 12345 7 "0E0"
emitter_line $emitter 0 1 1 0 0 0 0xFFFFFFFFFFFFFFFF -20 "-0E0"
emitter_line $emitter 1 1 0 0 0 0 0x8000000080000000 3 "0E0"
emitter_line $emitter 0 0 0 0 0 0 49 -325 "4.9E-324"
foreach value {0 1 -1 9 10 -10 99 100 1234567890 -9223372036854775808 9223372036854775807 999999999999999999 1000000000000000000 -1000000000000000000} {
    emitter_integer $emitter $value
}
emitter_line $emitter 3 0 0 0 0 0 0x4142434445464748 0 "HGFEDCBA"
emitter_line $emitter 4 0 1 0 0 0 0xFFFFFFFFFFFFFFFF 0 [binary format w -1]
emitter_line $emitter 3 0 0 1 0 0 1 0 ""
emitter_line $emitter 3 0 0 0 1 0 1 0 ""
emitter_line $emitter 3 0 0 0 0 1 1 0 ""
emitter_line $emitter 0 0 0 1 1 1 1 0 ""
emitter_line $emitter 5 0 0 0 0 0 1 0 ""
emitter_line $emitter 7 0 0 0 0 0 1 0 ""

# Emitter: random values
for {set n 0} {$n < 4000} {incr n} {
    set pick [random_integer 10]
    if {$pick < 5} {
        set bits [random_bits 64]
        binary scan [binary format W $bits] Q value
        if {[string is double -strict $value] && ![string match *n* [string tolower $value]]} {
            emitter_double $emitter $value 0
        }
    } elseif {$pick < 6} {
        set count [expr {1 + [random_integer 9]}]
        set digits [string trimright [expr {1 + [random_integer 9]}][random_digits [expr {$count - 1}]] 0]
        set exponent [expr {[random_integer 84] - 45 - [string length $digits] + 1}]
        set negative [random_integer 2]
        emitter_line $emitter 1 0 $negative 0 0 0 $digits $exponent [decimal_layout $negative $digits $exponent]
    } elseif {$pick < 8} {
        set bits [random_bits 64]
        set value [expr {$bits >= (1 << 63) ? $bits - (1 << 64) : $bits}]
        if {rand() < 0.5} {
            set value [expr {$value >> [random_integer 64]}]
        }
        emitter_integer $emitter $value
    } else {
        set bits [random_bits 64]
        set type [expr {3 + [random_integer 2]}]
        set text [binary format w $bits]
        emitter_line $emitter $type 0 0 0 0 0 $bits 0 $text
    }
}

close $scanner
close $emitter
