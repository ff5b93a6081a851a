# ============================================================================
# test_parse.tcl : decimal text to binary64 tests
# ============================================================================

proc parse_outcome {text} {
    set result [marshal::parse $text]
    if {[dict get $result error]} {
        return error
    }
    if {[dict get $result fallback]} {
        return fallback
    }
    return [format 0x%016llX [dict get $result bits]]
}

# Sign and exact magnitude of generated text
proc text_rational {text} {
    set negative [expr {[string index $text 0] eq "-"}]
    return [list $negative {*}[oracle::text_value [string trimleft $text +-]]]
}

# Correctly rounded pattern near Tcl's reading, found exactly
proc correct_pattern {text} {
    lassign [text_rational $text] negative numerator denominator
    set guess [expr {[oracle::double_bits [string trimleft $text +-]] & 0x7FFFFFFFFFFFFFFF}]
    foreach step {0 -1 1 -2 2} {
        set bits [expr {$guess + $step}]
        if {$bits >= 0 && $bits <= 0x7FF0000000000000 &&
                [oracle::rounds_to $numerator $denominator $bits 11 52]} {
            return [expr {$bits | ($negative << 63)}]
        }
    }
    error "no correctly rounded pattern found for $text"
}

# Runs texts through the model and makes the rounding and fallback checks
proc check_texts {name texts fallback_limit} {
    set wrong 0
    set fallbacks 0
    set spurious 0
    set first ""
    foreach text $texts {
        set result [marshal::parse $text]
        if {[dict get $result error]} {
            incr wrong
            if {$first eq ""} {
                set first "$text gives a syntax error"
            }
            continue
        }
        set expected [correct_pattern $text]

        # a fallback must lie within 2^-60 of a rounding boundary
        if {[dict get $result fallback]} {
            incr fallbacks
            lassign [text_rational $text] negative numerator denominator
            set bits [expr {$expected & 0x7FFFFFFFFFFFFFFF}]
            set near 0
            if {$bits < 0x7FF0000000000000} {
                set candidates [list [expr {$bits + 1}]]
                if {$bits > 0} {
                    lappend candidates [expr {$bits - 1}]
                }
                foreach neighbour $candidates {
                    lassign [oracle::midpoint [oracle::magnitude $bits 11 52] \
                        [oracle::magnitude $neighbour 11 52]] mid_numerator mid_denominator
                    set gap [expr {abs($numerator * $mid_denominator - $mid_numerator * $denominator)}]
                    if {($gap << 60) <= $numerator * $mid_denominator} {
                        set near 1
                    }
                }
            }
            if {!$near} {
                incr spurious
                if {$first eq ""} {
                    set first "$text falls back far from any rounding boundary"
                }
            }
            continue
        }
        if {[dict get $result bits] != $expected} {
            incr wrong
            if {$first eq ""} {
                set first [format "%s gives 0x%016llX, correct 0x%016llX" \
                    $text [dict get $result bits] $expected]
            }
        }
    }
    set limit [expr {$fallback_limit * [llength $texts]}]
    check "$name: correctly rounded" [expr {$wrong == 0}] "$wrong of [llength $texts] wrong, first $first"
    check "$name: fallbacks near a boundary" [expr {$spurious == 0}] "$spurious spurious, first $first"
    check "$name: fallbacks rare" [expr {$fallbacks <= $limit}] \
        "$fallbacks fallbacks in [llength $texts], limit $limit"
}

# Random text of at most 32 bytes in varied layouts
proc random_text {count exponent_low exponent_high} {
    while {1} {
        set text [random_layout $count $exponent_low $exponent_high]
        if {[string length $text] <= 32} {
            return $text
        }
    }
}

proc random_layout {count exponent_low exponent_high} {
    set digits [expr {int(rand() * 9) + 1}][oracle::random_digits [expr {$count - 1}]]
    set exponent [expr {$exponent_low + int(rand() * ($exponent_high - $exponent_low + 1))}]
    set sign [lindex {"" "" - +} [expr {int(rand() * 4)}]]
    switch [expr {int(rand() * 3)}] {
        0 {
            set text "$sign[string index $digits 0].[string range $digits 1 end]e$exponent"
        }
        1 {
            set point [expr {int(rand() * ($count + 1))}]
            set text "$sign[string range $digits 0 [expr {$point - 1}]].[string range $digits $point end]"
            append text E[expr {$exponent - $point + 1}]
        }
        2 {
            set text "${sign}0.$digits"
            append text e[expr {$exponent + 1}]
        }
    }
    return $text
}

proc test_parse_listed_cases {} {
    expect "1.00000000000000011103"   fallback           [parse_outcome 1.00000000000000011103]
    expect "9999999999999999999e-342" 0x0000000000000002 [parse_outcome 9999999999999999999e-342]
    expect "2.4703282292062328e-324"  0x0000000000000001 [parse_outcome 2.4703282292062328e-324]
    expect "1e23"                     0x44B52D02C7E14AF6 [parse_outcome 1e23]
    expect "9999999999999999999e100" \
        [format 0x%016llX [correct_pattern 9999999999999999999e100]] \
        [parse_outcome 9999999999999999999e100]
    expect "-.5"                      0xBFE0000000000000 [parse_outcome -.5]
    expect "+inf"                     0x7FF0000000000000 [parse_outcome +inf]
    expect "NaN"                      0x7FF8000000000000 [parse_outcome NaN]
    expect "00000000000000000000000000001e-5" \
        [format 0x%016llX [correct_pattern 1e-5]] \
        [parse_outcome 00000000000000000000000000001e-5]
    foreach text {0x1p-1074 1e . "" "1 "} {
        expect "'$text' is a syntax error" error [parse_outcome $text]
    }
}

proc test_parse_grammar {} {
    # accepted forms
    foreach {text bits} {
        inf                       0x7FF0000000000000
        INFINITY                  0x7FF0000000000000
        -Infinity                 0xFFF0000000000000
        -nan                      0xFFF8000000000000
        nAn                       0x7FF8000000000000
        1                         0x3FF0000000000000
        1.                        0x3FF0000000000000
        1.e1                      0x4024000000000000
        .5e-0                     0x3FE0000000000000
        +.5                       0x3FE0000000000000
        1E+1                      0x4024000000000000
        -0                        0x8000000000000000
        0.000                     0x0000000000000000
        -0e999999                 0x8000000000000000
        1e308                     0x7FE1CCF385EBC8A0
        1e309                     0x7FF0000000000000
        -1e400                    0xFFF0000000000000
        1e-343                    0x0000000000000000
        -1e-400                   0x8000000000000000
        1e100000                  0x7FF0000000000000
        1e-100000                 0x0000000000000000
        1e0000000000000000000000000005 0x40F86A0000000000
        1e999999999999999999999999999999 0x7FF0000000000000
        9007199254740993          0x4340000000000000
        9007199254740995          0x4340000000000002
        17976931348623157e292     0x7FEFFFFFFFFFFFFF
        17976931348623159e292     0x7FF0000000000000
        4.9406564584124654e-324   0x0000000000000001
        2.4703282292062327e-324   0x0000000000000000
        2.2250738585072011e-308   0x000FFFFFFFFFFFFF
    } {
        expect "'$text'" $bits [parse_outcome $text]
    }

    # The text ends at the first zero byte, and trailing zero bytes are fine.
    expect "zero bytes after the text" 0x3FF0000000000000 [parse_outcome "1\x00\x00\x00"]
    expect "32 bytes without a zero"   [format 0x%016llX [correct_pattern 1234567890123456789012345678e-10]] \
        [parse_outcome 1234567890123456789012345678e-10]

    # rejected forms
    foreach text {
        e5 + - 1e+ 1e- 1.5. 1..5 1e5.0 --1 +-1 " 1" "1\t" infin infinit infinityy nan(1) nana
        0x10 1_000 1,5 "\x80" "1\x002" "\x001" ".e1" "-.e1" "1e1e1"
    } {
        expect "'[string map {\x00 \\0} $text]' is a syntax error" error [parse_outcome $text]
    }

    # Text over 32 bytes cannot reach a lane, so the model refuses it.
    check "33 bytes refused" [catch {marshal::parse [string repeat 1 33]}] "no error raised"
}

# Decimal strings of the same value but different digits give different
# table entries, and only the exact forms settle a midpoint.
proc test_parse_interval_rule {} {
    expect "midpoint, exact power of five"   0x4340000000000000 [parse_outcome 9007199254740993]
    expect "midpoint, inverse power"         fallback           [parse_outcome 9007199254740993.0]
    expect "near midpoint, sticky digits"    fallback           [parse_outcome 1.000000000000000111022302462515]
    expect "next value up"                   0x3FF0000000000001 [parse_outcome 1.0000000000000002]
    expect "19 digits kept, rest dropped"    [format 0x%016llX [correct_pattern 1.2345678901234567890]] \
        [parse_outcome 1.23456789012345678901234567890]
    expect "largest q with an exact entry"   [format 0x%016llX [correct_pattern 12345e53]] \
        [parse_outcome 12345e53]
}

proc test_parse_random_17_digits {} {
    expr {srand(31)}
    set texts {}
    for {set i 0} {$i < 5000} {incr i} {
        lappend texts [random_text 17 -345 310]
    }
    check_texts "5000 random 17-digit texts" $texts 0.001
}

proc test_parse_random_long {} {
    expr {srand(32)}
    set texts {}
    for {set i 0} {$i < 3000} {incr i} {
        lappend texts [random_text [expr {19 + int(rand() * 9)}] -340 308]
    }
    for {set i 0} {$i < 1000} {incr i} {
        lappend texts [random_text [expr {1 + int(rand() * 19)}] -330 308]
    }
    check_texts "4000 random texts of 1 to 27 digits" $texts 0.01
}

proc test_parse_extremes {} {
    # 19-digit operands at both ends of the exponent range
    set texts {}
    foreach digits {9999999999999999999 1000000000000000001 4940656458412465441 1797693134862315708} {
        foreach exponent {-342 -341 -340 -325 -324 -323 -308 -307 289 290 291} {
            lappend texts ${digits}e$exponent
        }
    }
    check_texts "19-digit operands at the range ends" $texts 0.1
}

# Scanner fields that the lane's field scanner must give
proc test_parse_fields {} {
    foreach {text fields} {
        -1.50e3                     {class number sign 1 w 150 q 1 sticky 0}
        0.000123456789012345678901  {class number sign 0 w 1234567890123456789 q -22 sticky 1}
        1234567890123456789000      {class number sign 0 w 1234567890123456789 q 3 sticky 0}
        1e999999                    {class number sign 0 w 1 q 99999 sticky 0}
        12e-99999999                {class number sign 0 w 12 q -99999 sticky 0}
        0.0e5                       {class zero sign 0 w 0 q 0 sticky 0}
        -INF                        {class infinity sign 1 w 0 q 0 sticky 0}
        -nan                        {class nan sign 1 w 0 q 0 sticky 0}
        1.5.                        {class error sign 0 w 0 q 0 sticky 0}
    } {
        expect "fields of $text" $fields [marshal::scan_text $text]
    }
    set detail [marshal::parse_detail 1.00000000000000011103]
    expect "entry of a negative q" 344 [dict get $detail index]
    expect "bounds differ by one ulp" 1 \
        [expr {[dict get $detail high_bits] - [dict get $detail low_bits]}]
    expect "entry of a positive q" 22 [dict get [marshal::parse_detail 1e22] index]
    expect "digits of 0.3" {class finite sign 0 digits 3 exponent -1} \
        [marshal::decimal_f64 [oracle::double_bits 0.3]]
    expect "digits of binary32 0.1" {class finite sign 0 digits 1 exponent -1} \
        [marshal::decimal_f32 0x3DCCCCCD]
}
