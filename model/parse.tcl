# ============================================================================
# parse.tcl : decimal text to binary64 through the table
# ============================================================================

namespace eval marshal {
    variable digit_limit    19
    variable exponent_limit 99999
    variable exact_limit    53
}

# Round numerator / denominator (both positive) to a binary float.
# Returns the bit pattern without sign, with overflow to infinity.
proc marshal::round_binary {numerator denominator exponent_bits fraction_bits} {
    set precision [expr {$fraction_bits + 1}]
    set bias      [expr {(1 << ($exponent_bits - 1)) - 1}]
    set exponent_min [expr {1 - $bias}]
    set exponent_max $bias
    set infinity  [expr {((1 << $exponent_bits) - 1) << $fraction_bits}]

    if {$numerator == 0} {
        return 0
    }

    # binary exponent of the leading bit
    set exponent [expr {[bit_length $numerator] - [bit_length $denominator]}]
    if {$exponent >= 0} {
        if {$numerator < ($denominator << $exponent)} {
            incr exponent -1
        }
    } elseif {($numerator << -$exponent) < $denominator} {
        incr exponent -1
    }
    if {$exponent < $exponent_min} {
        set exponent $exponent_min
    }

    # significand at that exponent, ties to even
    set shift [expr {$exponent - $precision + 1}]
    if {$shift >= 0} {
        set unit [expr {$denominator << $shift}]
    } else {
        set numerator [expr {$numerator << -$shift}]
        set unit      $denominator
    }
    set significand [expr {$numerator / $unit}]
    set remainder   [expr {$numerator - $significand * $unit}]
    if {2 * $remainder > $unit || (2 * $remainder == $unit && $significand % 2 == 1)} {
        incr significand
    }
    if {$significand == (1 << $precision)} {
        set significand [expr {$significand >> 1}]
        incr exponent
    }

    # pack
    if {$exponent > $exponent_max} {
        return $infinity
    }
    if {$significand < (1 << $fraction_bits)} {
        return $significand
    }
    set field [expr {$exponent + $bias}]
    return [expr {($field << $fraction_bits) | ($significand - (1 << $fraction_bits))}]
}

proc marshal::round_f64 {numerator denominator} {
    return [round_binary $numerator $denominator 11 52]
}

# Text as given on the column input: up to 32 bytes, ended by the first zero
proc marshal::parse {text} {
    set detail [parse_detail $text]
    return [dict create bits [dict get $detail bits] fallback [dict get $detail fallback] \
        error [dict get $detail error]]
}

# Field scanner: class (error, nan, infinity, zero, number), sign, w, q, sticky
proc marshal::scan_text {text} {
    variable digit_limit
    variable exponent_limit

    set result [dict create class error sign 0 w 0 q 0 sticky 0]
    if {[string length $text] > 32} {
        error "marshal: parse text longer than 32 bytes"
    }
    if {![regexp {^[\x00-\xff]*$} $text]} {
        error "marshal: parse text holds a character above 0xFF"
    }

    # text ends at the first zero byte, and only zeros may follow it
    set end [string first \x00 $text]
    if {$end >= 0} {
        if {![regexp {^\x00*$} [string range $text $end end]]} {
            return $result
        }
        set text [string range $text 0 [expr {$end - 1}]]
    }

    # grammar
    set pattern {^([+-]?)(?:(inf|infinity|nan)|([0-9]*)(\.([0-9]*))?([eE]([+-]?[0-9]+))?)$}
    if {![regexp -nocase $pattern $text -> sign word integer_part dot fraction_part \
            exponent_part exponent_text]} {
        return $result
    }
    dict set result sign [expr {$sign eq "-"}]
    set word [string tolower $word]
    if {$word eq "nan"} {
        return [dict set result class nan]
    }
    if {$word ne ""} {
        return [dict set result class infinity]
    }
    if {$integer_part eq "" && $fraction_part eq ""} {
        return $result
    }

    # significant digits, the integer w and the exponent q of its last digit
    set digits $integer_part$fraction_part
    if {![regexp -indices {[1-9]} $digits first_range]} {
        return [dict set result class zero]
    }
    set first   [lindex $first_range 0]
    set kept    [expr {min($digit_limit, [string length $digits] - $first)}]
    set last    [expr {$first + $kept - 1}]
    set w       [expr {[string range $digits $first $last]}]
    set sticky  [regexp {[1-9]} [string range $digits [expr {$last + 1}] end]]
    set q       [expr {[string length $integer_part] - 1 - $last}]

    # written exponent, saturated
    if {$exponent_part ne ""} {
        set magnitude [string trimleft [string trimleft $exponent_text +-] 0]
        if {$magnitude eq ""} {
            set magnitude 0
        } elseif {[string length $magnitude] > 5} {
            set magnitude $exponent_limit
        }
        set magnitude [expr {min($magnitude, $exponent_limit)}]
        if {[string index $exponent_text 0] eq "-"} {
            set magnitude [expr {-$magnitude}]
        }
        incr q $magnitude
    }
    return [dict merge $result [dict create class number w $w q $q sticky $sticky]]
}

# Scanner fields, the table entry used, both bounds and their roundings
proc marshal::parse_detail {text} {
    variable exact_limit

    set detail [scan_text $text]
    dict set detail error    0
    dict set detail fallback 0
    dict set detail bits     0
    set sign_bit [expr {[dict get $detail sign] << 63}]
    set w        [dict get $detail w]
    set q        [dict get $detail q]

    # results that need no table
    switch [dict get $detail class] {
        error {
            return [dict set detail error 1]
        }
        nan {
            return [dict set detail bits [expr {$sign_bit | 0x7FF8000000000000}]]
        }
        infinity {
            return [dict set detail bits [expr {$sign_bit | 0x7FF0000000000000}]]
        }
        zero {
            return [dict set detail bits $sign_bit]
        }
    }
    if {$q > 308} {
        return [dict set detail bits [expr {$sign_bit | 0x7FF0000000000000}]]
    }
    if {$q < -342} {
        return [dict set detail bits $sign_bit]
    }

    # bounds of the exact value from one table entry
    set s [expr {[dict get $detail sticky] ? 1 : 0}]
    if {$q >= 0} {
        set index [expr {$q}]
        set entry [table_entry $index]
        set t     [expr {$q > $exact_limit ? 1 : 0}]
        set low   [expr {$w * $entry}]
        set high  [expr {($w + $s) * ($entry + $t)}]
        set shift [expr {$q + [pow5_bits $q] - 125}]
    } else {
        set index [expr {326 - $q}]
        set entry [table_entry $index]
        set low   [expr {$w * ($entry - 1)}]
        set high  [expr {($w + $s) * $entry}]
        set shift [expr {$q - [pow5_bits [expr {-$q}]] + 1 - 125}]
    }
    if {$shift >= 0} {
        set low_bits  [round_f64 [expr {$low << $shift}] 1]
        set high_bits [round_f64 [expr {$high << $shift}] 1]
    } else {
        set low_bits  [round_f64 $low [expr {1 << -$shift}]]
        set high_bits [round_f64 $high [expr {1 << -$shift}]]
    }
    set detail [dict merge $detail [dict create index $index low $low high $high \
        shift $shift low_bits $low_bits high_bits $high_bits]]
    if {$low_bits != $high_bits} {
        return [dict set detail fallback 1]
    }
    return [dict set detail bits [expr {$sign_bit | $low_bits}]]
}
