# ============================================================================
# print.tcl : shortest round-trip printing of binary floats
# ============================================================================

namespace eval marshal {
    variable power_of_ten
    array set power_of_ten {}
}

proc marshal::pow10 {k} {
    variable power_of_ten
    if {![info exists power_of_ten($k)]} {
        set power_of_ten($k) [expr {10 ** $k}]
    }
    return $power_of_ten($k)
}

proc marshal::print_f64 {bits} {
    return [print_decimal [decimal_f64 $bits]]
}

proc marshal::print_f32 {bits} {
    return [print_decimal [decimal_f32 $bits]]
}

proc marshal::decimal_f64 {bits} {
    return [decimal_binary [expr {$bits & 0xFFFFFFFFFFFFFFFF}] 11 52]
}

proc marshal::decimal_f32 {bits} {
    return [decimal_binary [expr {$bits & 0xFFFFFFFF}] 8 23]
}

proc marshal::print_decimal {decimal} {
    set prefix [expr {[dict get $decimal sign] ? "-" : ""}]
    switch [dict get $decimal class] {
        nan {
            return NaN
        }
        infinity {
            return ${prefix}Infinity
        }
        zero {
            return ${prefix}0E0
        }
    }
    return [layout $prefix [dict get $decimal digits] [dict get $decimal exponent]]
}

# Class, sign, shortest digits and the decimal exponent of the first digit
proc marshal::decimal_binary {bits exponent_bits fraction_bits} {
    set bias      [expr {(1 << ($exponent_bits - 1)) - 1}]
    set sign      [expr {($bits >> ($exponent_bits + $fraction_bits)) & 1}]
    set field     [expr {($bits >> $fraction_bits) & ((1 << $exponent_bits) - 1)}]
    set fraction  [expr {$bits & ((1 << $fraction_bits) - 1)}]

    # special values
    if {$field == (1 << $exponent_bits) - 1} {
        if {$fraction != 0} {
            return [dict create class nan sign $sign digits "" exponent 0]
        }
        return [dict create class infinity sign $sign digits "" exponent 0]
    }
    if {$field == 0 && $fraction == 0} {
        return [dict create class zero sign $sign digits "" exponent 0]
    }

    # value is significand times 2 to the exponent
    if {$field == 0} {
        set significand $fraction
        set exponent    [expr {1 - $bias - $fraction_bits}]
    } else {
        set significand [expr {$fraction | (1 << $fraction_bits)}]
        set exponent    [expr {$field - $bias - $fraction_bits}]
    }

    # rounding interval in units of a quarter ulp
    # At the bottom of a binade the next value down is half an ulp away, so
    # the lower bound moves in by half.
    set center [expr {4 * $significand}]
    set high   [expr {$center + 2}]
    if {$fraction == 0 && $field > 1} {
        set low [expr {$center - 1}]
    } else {
        set low [expr {$center - 2}]
    }
    set inclusive [expr {($significand & 1) == 0}]

    lassign [shortest_digits $center $low $high [expr {$exponent - 2}] $inclusive] \
        digits decimal_exponent
    return [dict create class finite sign $sign digits $digits exponent $decimal_exponent]
}

# Ryu layout: d.dddEx with the exponent of the first digit
proc marshal::layout {prefix digits decimal_exponent} {
    set text $prefix[string index $digits 0]
    if {[string length $digits] > 1} {
        append text . [string range $digits 1 end]
    }
    append text E $decimal_exponent
    return $text
}

# Shortest digits of a value given as integers scaled by 2 to the scale.
# Returns the digit string and the decimal exponent of its first digit.
proc marshal::shortest_digits {center low high scale inclusive} {
    if {$scale >= 0} {
        set numerator_center [expr {$center << $scale}]
        set numerator_low    [expr {$low << $scale}]
        set numerator_high   [expr {$high << $scale}]
        set denominator      1
    } else {
        set numerator_center $center
        set numerator_low    $low
        set numerator_high   $high
        set denominator      [expr {1 << -$scale}]
    }
    set bounds [list $numerator_low $numerator_high $denominator $inclusive]

    # start below the interval width, where a candidate surely exists
    set width [expr {$high - $low}]
    set k [expr {int(floor($scale * 0.30102999566398120 + log10($width))) - 2}]
    lassign [candidates $bounds $k] first last
    if {$first > $last} {
        error "marshal: no candidate at the starting scale"
    }

    # coarsest scale that still holds a candidate
    while {1} {
        lassign [candidates $bounds [expr {$k + 1}]] first last
        if {$first > $last} {
            break
        }
        incr k
    }
    lassign [candidates $bounds $k] first last
    set best [nearest $numerator_center $denominator $k $first $last]
    set best_k $k

    # A one-digit result can have one-digit rivals just below its power of
    # ten, one scale finer, when the interval is wide (subnormals).
    if {$last <= 9} {
        lassign [candidates $bounds [expr {$k - 1}]] rival_first rival_last
        if {$rival_last > 9} {
            set rival_last 9
        }
        if {$rival_first <= $rival_last} {
            set rival [nearest $numerator_center $denominator [expr {$k - 1}] \
                $rival_first $rival_last]
            set order [compare_distance $numerator_center $denominator \
                $rival [expr {$k - 1}] $best $k]
            if {$order < 0 || ($order == 0 && $rival % 2 == 0 && $best % 2 == 1)} {
                set best   $rival
                set best_k [expr {$k - 1}]
            }
        }
    }

    set digits [string trimright $best 0]
    incr best_k [expr {[string length $best] - [string length $digits]}]
    return [list $digits [expr {$best_k + [string length $digits] - 1}]]
}

# Integers c with c times 10 to the k inside the interval
proc marshal::candidates {bounds k} {
    lassign $bounds numerator_low numerator_high denominator inclusive
    if {$k >= 0} {
        set unit [expr {$denominator * [pow10 $k]}]
    } else {
        set factor         [pow10 [expr {-$k}]]
        set numerator_low  [expr {$numerator_low * $factor}]
        set numerator_high [expr {$numerator_high * $factor}]
        set unit           $denominator
    }
    set first [expr {$numerator_low / $unit}]
    set last  [expr {$numerator_high / $unit}]
    if {$first * $unit != $numerator_low || !$inclusive} {
        incr first
    }
    if {$last * $unit == $numerator_high && !$inclusive} {
        incr last -1
    }
    return [list $first $last]
}

# Candidate nearest to the value, ties to even
proc marshal::nearest {numerator denominator k first last} {
    if {$k >= 0} {
        set unit [expr {$denominator * [pow10 $k]}]
    } else {
        set numerator [expr {$numerator * [pow10 [expr {-$k}]]}]
        set unit      $denominator
    }
    set quotient  [expr {$numerator / $unit}]
    set remainder [expr {$numerator - $quotient * $unit}]
    if {2 * $remainder > $unit || (2 * $remainder == $unit && $quotient % 2 == 1)} {
        incr quotient
    }
    if {$quotient < $first} {
        return $first
    }
    if {$quotient > $last} {
        return $last
    }
    return $quotient
}

# Sign of |a * 10^ka - v| - |b * 10^kb - v| for v = numerator / denominator
proc marshal::compare_distance {numerator denominator a ka b kb} {
    set base [expr {min($ka, $kb, 0)}]
    set scale_value [pow10 [expr {-$base}]]
    set value [expr {$numerator * $scale_value}]
    set point_a [expr {$a * [pow10 [expr {$ka - $base}]] * $denominator}]
    set point_b [expr {$b * [pow10 [expr {$kb - $base}]] * $denominator}]
    set distance_a [expr {abs($point_a - $value)}]
    set distance_b [expr {abs($point_b - $value)}]
    if {$distance_a < $distance_b} {
        return -1
    }
    if {$distance_a > $distance_b} {
        return 1
    }
    return 0
}
