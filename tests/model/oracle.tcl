# ============================================================================
# oracle.tcl : exact rational checks independent of the model
# ============================================================================

namespace eval oracle {}

# Exact magnitude of a finite float pattern as {numerator denominator}.
# The all-ones exponent field decodes as the next power of two, which is
# where rounding to infinity starts.
proc oracle::magnitude {bits exponent_bits fraction_bits} {
    set bias     [expr {(1 << ($exponent_bits - 1)) - 1}]
    set field    [expr {($bits >> $fraction_bits) & ((1 << $exponent_bits) - 1)}]
    set fraction [expr {$bits & ((1 << $fraction_bits) - 1)}]
    if {$field == 0} {
        set significand $fraction
        set exponent    [expr {1 - $bias - $fraction_bits}]
    } else {
        set significand [expr {$fraction + (1 << $fraction_bits)}]
        set exponent    [expr {$field - $bias - $fraction_bits}]
    }
    if {$exponent >= 0} {
        return [list [expr {$significand << $exponent}] 1]
    }
    return [list $significand [expr {1 << -$exponent}]]
}

# Sign of a/b - c/d
proc oracle::compare {a b c d} {
    set left  [expr {$a * $d}]
    set right [expr {$c * $b}]
    return [expr {$left < $right ? -1 : ($left > $right ? 1 : 0)}]
}

# Midpoint of two rationals
proc oracle::midpoint {first second} {
    lassign $first a b
    lassign $second c d
    return [list [expr {$a * $d + $c * $b}] [expr {2 * $b * $d}]]
}

# True when the non-negative rational rounds to the pattern (sign cleared)
# under round to nearest, ties to even
proc oracle::rounds_to {numerator denominator bits exponent_bits fraction_bits} {
    set infinity [expr {((1 << $exponent_bits) - 1) << $fraction_bits}]
    set even     [expr {($bits & 1) == 0}]
    set value    [magnitude $bits $exponent_bits $fraction_bits]

    # lower bound
    if {$bits > 0} {
        set previous [magnitude [expr {$bits - 1}] $exponent_bits $fraction_bits]
        lassign [midpoint $previous $value] low_numerator low_denominator
        set order [compare $numerator $denominator $low_numerator $low_denominator]
        if {$order < 0 || ($order == 0 && !$even)} {
            return 0
        }
    }
    if {$bits == $infinity} {
        return 1
    }

    # upper bound
    set next [magnitude [expr {$bits + 1}] $exponent_bits $fraction_bits]
    lassign [midpoint $value $next] high_numerator high_denominator
    set order [compare $numerator $denominator $high_numerator $high_denominator]
    if {$order > 0 || ($order == 0 && !$even)} {
        return 0
    }
    return 1
}

# Digits and decimal exponent of a printed string d.dddEx, or an empty list
proc oracle::printed_digits {text} {
    if {![regexp {^-?([1-9])(?:\.([0-9]*[1-9]))?E(-?[1-9][0-9]*|0)$} $text -> first rest exponent]} {
        return {}
    }
    return [list $first$rest $exponent]
}

# Rational of digits d1 d2 ... dn with the first at decimal exponent e
proc oracle::decimal_value {digits exponent} {
    set scale [expr {$exponent - [string length $digits] + 1}]
    set integer [string trimleft $digits 0]
    if {$integer eq ""} {
        set integer 0
    }
    if {$scale >= 0} {
        return [list [expr {$integer * 10 ** $scale}] 1]
    }
    return [list $integer [expr {10 ** -$scale}]]
}

# Exact magnitude of decimal text such as -12.5e3
proc oracle::text_value {text} {
    if {![regexp -nocase {^[+-]?([0-9]*)\.?([0-9]*)(?:e([+-]?[0-9]+))?$} $text -> \
            integer_part fraction_part exponent]} {
        error "oracle: cannot read '$text'"
    }
    if {$exponent eq ""} {
        set exponent 0
    }
    set exponent [scan $exponent %d]
    set digits $integer_part$fraction_part
    return [decimal_value $digits [expr {$exponent + [string length $integer_part] - 1}]]
}

# Tcl's shortest round-trip string of a double in the printed layout
proc oracle::tcl_shortest {bits} {
    binary scan [binary format w $bits] q double
    set saved $::tcl_precision
    set ::tcl_precision 0
    set text [expr {$double}]
    set ::tcl_precision $saved

    set prefix ""
    if {[string index $text 0] eq "-"} {
        set prefix -
        set text [string range $text 1 end]
    }
    set exponent 0
    if {[regexp {^([0-9.]+)e([+-][0-9]+)$} $text -> text exponent_text]} {
        set exponent [scan $exponent_text %d]
    }
    regexp {^([0-9]*)\.?([0-9]*)$} $text -> integer_part fraction_part
    set digits [string trimleft $integer_part$fraction_part 0]
    set exponent [expr {$exponent + [string length $integer_part] - 1 \
        - ([string length $integer_part$fraction_part] - [string length $digits])}]
    set digits [string trimright $digits 0]
    if {$digits eq ""} {
        return ${prefix}0E0
    }
    set result $prefix[string index $digits 0]
    if {[string length $digits] > 1} {
        append result . [string range $digits 1 end]
    }
    return ${result}E$exponent
}

# Random integer of the given number of bits
proc oracle::random_bits {count} {
    set value 0
    for {set done 0} {$done < $count} {incr done 16} {
        set value [expr {($value << 16) | int(rand() * 65536)}]
    }
    return [expr {$value & ((1 << $count) - 1)}]
}

proc oracle::random_digits {count} {
    set text ""
    for {set i 0} {$i < $count} {incr i} {
        append text [expr {int(rand() * 10)}]
    }
    return $text
}

# Pattern of a double as Tcl reads it
proc oracle::double_bits {text} {
    binary scan [binary format q [expr {double($text)}]] w bits
    return [expr {$bits & 0xFFFFFFFFFFFFFFFF}]
}
