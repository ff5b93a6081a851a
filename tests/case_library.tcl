# ============================================================================
# case_library.tcl : random numbers and value helpers of the vector generators
# ============================================================================

# Park and Miller's generator, so the cases do not depend on Tcl's rand()
set random_state 1

proc seed {value} {
    global random_state
    set random_state [expr {$value % 2147483646 + 1}]
}

proc random31 {} {
    global random_state
    set random_state [expr {($random_state * 48271) % 2147483647}]
    return $random_state
}

proc random_below {limit} {
    return [expr {[random31] % $limit}]
}

proc random_bits {width} {
    set value 0
    for {set have 0} {$have < $width} {incr have 24} {
        set value [expr {($value << 24) | ([random31] & 0xFFFFFF)}]
    }
    return [expr {$value & ((1 << $width) - 1)}]
}

proc pick {list} {
    return [lindex $list [random_below [llength $list]]]
}

proc random_digits {count} {
    set text [expr {1 + [random_below 9]}]
    for {set k 1} {$k < $count} {incr k} {
        append text [random_below 10]
    }
    return $text
}

proc random_number_text {} {
    set text [pick {"" "" "-" "+"}]
    switch [random_below 7] {
        0 {
            append text [random_digits [expr {1 + [random_below 19]}]]
        }
        1 {
            append text [random_digits [expr {1 + [random_below 10]}]] . [random_digits [expr {1 + [random_below 12]}]]
        }
        2 {
            append text [random_digits [expr {1 + [random_below 17]}]] [pick {e E}] \
                [pick {"" "-" "+"}] [random_below 330]
        }
        3 {
            append text 0. [string repeat 0 [random_below 6]] [random_digits [expr {1 + [random_below 20]}]]
        }
        4 {
            append text [string repeat 0 [random_below 4]] [random_digits [expr {1 + [random_below 8]}]] \
                . [random_digits [expr {1 + [random_below 8]}]] [string repeat 0 [random_below 5]]
        }
        5 {
            append text [random_digits [expr {1 + [random_below 12]}]] [pick {. ""}] \
                [pick {e E}] [pick {"" "-" "+"}] 00 [random_below 400]
        }
        6 {
            append text . [random_digits [expr {1 + [random_below 24]}]]
        }
    }
    return [string range $text 0 31]
}

# Bits of a binary64 given as a Tcl double
proc double_bits {value} {
    binary scan [binary format Q $value] W bits
    return [expr {$bits & 0xFFFFFFFFFFFFFFFF}]
}

proc float_bits {value} {
    binary scan [binary format R $value] I bits
    return [expr {$bits & 0xFFFFFFFF}]
}

# Decimal exponent e10 of Ryu's binary64 printer for a binary exponent e2
proc ryu_decimal_exponent {e2} {
    if {$e2 >= 0} {
        return [expr {(($e2 * 78913) >> 18) - ($e2 > 3)}]
    }
    set minus [expr {-$e2}]
    return [expr {(($minus * 732923) >> 20) - ($minus > 1) + $e2}]
}

# floor(x 2^e2 / 10^e10) for a positive x
proc scaled_floor {x e2 e10} {
    set numerator   [expr {$x * (2 ** max($e2, 0)) * (10 ** max(-$e10, 0))}]
    set denominator [expr {(2 ** max(-$e2, 0)) * (10 ** max($e10, 0))}]
    return [expr {$numerator / $denominator}]
}

# ============================================================================
# Binary32 edge values
# ============================================================================

# Table entry that Ryu's printer reads for a binary32 exponent field
proc float_print_entry {field} {
    set e2 [expr {($field == 0 ? 1 : $field) - 150 - 2}]
    if {$e2 >= 0} {
        return [expr {326 + (($e2 * 78913) >> 18) - ($e2 > 3)}]
    }
    set minus [expr {-$e2}]
    return [expr {$minus - ((($minus * 732923) >> 20) - ($minus > 1))}]
}

proc float_pattern {field significand} {
    if {$field == 0} {
        return $significand
    }
    return [expr {($field << 23) | ($significand - (1 << 23))}]
}

# Smallest x >= 0 with low <= a x mod modulus <= high, or -1, for
# 0 <= a < modulus and 0 <= low <= high < modulus. Where no multiple of a
# lies in [low, high] itself, the search moves to the wrap count y, which
# must satisfy the same kind of condition modulo a.
proc first_in_window {a modulus low high} {
    if {$low == 0} {
        return 0
    }
    if {$a == 0} {
        return -1
    }
    set x [expr {($low + $a - 1) / $a}]
    if {$a * $x <= $high} {
        return $x
    }
    set y [first_in_window [expr {$modulus % $a}] $a [expr {$a - $high % $a}] [expr {$a - $low % $a}]]
    if {$y < 0} {
        return -1
    }
    return [expr {($low + $modulus * $y + $a - 1) / $a}]
}

# The first few x in [0, count) with a x + b mod modulus in [low, high]
proc window_hits {a b modulus low high count {limit 3}} {
    set found {}
    set x 0
    while {$x < $count && [llength $found] < $limit} {
        set start [expr {($a * $x + $b) % $modulus}]
        set from  [expr {($low - $start) % $modulus}]
        set to    [expr {($high - $start) % $modulus}]
        set step  [first_in_window $a $modulus [expr {$from <= $to ? $from : 0}] $to]
        if {$step < 0 || $x + $step >= $count} {
            break
        }
        incr x $step
        lappend found $x
        incr x
    }
    return $found
}

# Shift j of Ryu's printer for a binary32 exponent field
proc float_print_shift {field} {
    set e2 [expr {($field == 0 ? 1 : $field) - 150 - 2}]
    set index [float_print_entry $field]
    if {$e2 >= 0} {
        set q [expr {$index - 326}]
        return [expr {$q + 124 + [marshal::pow5_bits $q] - $e2}]
    }
    return [expr {-$e2 - $index - [marshal::pow5_bits $index] + 125}]
}

# Binary32 values whose product with the entry comes near a carry into
# bit 64. The term 4m + 2 is the upper bound of m and the lower bound of
# m + 1, so both values are taken for it.
#
# A carry made: for an even m and e of 9 to 33, 2m + 1 is 5^p times an odd
# factor, with 10^p above the interval width 2^e, so the upper bound of m is
# the one short string in reach. The low half of (4m + 2) T carries into
# bit 64 and bits 64 to j - 1 are zero, so a lost carry takes one from vp
# of m or vm of m + 1. The even m then loses its bound and the odd m + 1
# gains it, and both print other digits. Below e of 9 the entry is
# 2^124 + 1, whose low half never carries.
#
# A carry missed: the low half of 4m T or (4m + 2) T is within 2^40 below
# 2^64. A spurious carry stops in bits 64 to j - 1, so these exercise the
# carry chain without a certain effect on the digits. The entries with the
# longest runs of ones from bit 63 down are taken.
proc float_carry_values {{missed_count 3}} {
    set values {}
    for {set e 9} {$e <= 33} {incr e} {
        set power [expr {5 ** (int(floor($e * log10(2))) + 1)}]
        set least [expr {((1 << 24) + 2 + $power) / $power | 1}]
        for {set factor $least} {$power * $factor < (1 << 25) - 1} {incr factor 2} {
            set significand [expr {($power * $factor - 1) / 2}]
            if {$factor % 5 != 0 && $significand % 2 == 0} {
                lappend values [float_pattern [expr {$e + 150}] $significand] \
                    [float_pattern [expr {$e + 150}] [expr {$significand + 1}]]
                break
            }
        }
    }

    set modulus [expr {1 << 64}]
    set reach   [expr {1 << 40}]
    set missed  [dict create]
    set seen    {}
    for {set field 0} {$field < 255} {incr field} {
        set index [float_print_entry $field]
        if {$index in $seen} {
            continue
        }
        lappend seen $index
        set low [expr {[marshal::table_entry $index] % $modulus}]
        if {$low == 0} {
            continue
        }
        set first [expr {$field == 0 ? 1 : 1 << 23}]
        set count [expr {$field == 0 ? (1 << 23) - 1 : 1 << 23}]
        foreach offset {0 2} {
            set hits [window_hits [expr {(4 * $low) % $modulus}] [expr {((4 * $first + $offset) * $low) % $modulus}] \
                $modulus [expr {$modulus - $reach}] [expr {$modulus - 1}] $count]
            foreach x $hits {
                set significand [expr {$first + $x}]
                set half [expr {((4 * $significand + $offset) * $low) % $modulus}]
                set run  [expr {64 - [marshal::bit_length [expr {$modulus - 1 - $half}]]}]
                set key  [list $offset $index]
                if {![dict exists $missed $key] || [lindex [dict get $missed $key] 0] < $run} {
                    dict set missed $key [list $run $field $significand]
                }
            }
        }
    }

    foreach offset {0 2} {
        set ranked {}
        dict for {key choice} $missed {
            if {[lindex $key 0] == $offset} {
                lappend ranked [list {*}$choice [lindex $key 1]]
            }
        }
        set ranked [lsort -integer -decreasing -index 0 [lsort -integer -index 3 $ranked]]
        foreach choice [lrange $ranked 0 [expr {$missed_count - 1}]] {
            lassign $choice run field significand
            lappend values [float_pattern $field $significand]
            if {$offset == 2} {
                lappend values [float_pattern $field [expr {$significand + 1}]]
            }
        }
    }
    return $values
}

# Carries between the 32-bit chunks of a narrow conversion. In the first
# four the upper bound carries across bits 63 and 95, in the next four the
# low product of the first pass carries past bit 63, and in the last two the
# lower bound borrows across bits 63 and 95.
proc float_chunk_values {} {
    return {0x4FB2BF85 0x4FF19FE3 0x4FC62DF4 0x4F8F94B5
            0x7E38C232 0x7DF99F42 0x7023CC43 0x6197936F
            0x509FFCA9 0x227623C3}
}

# Exponent fields whose entry is the first or last that binary32 printing
# reads in either region of the table
proc float_segment_fields {} {
    set ends [dict create]
    for {set field 0} {$field < 255} {incr field} {
        set index  [float_print_entry $field]
        set region [expr {$index >= 326}]
        if {![dict exists $ends $region]} {
            dict set ends $region [list $index $index]
        }
        lassign [dict get $ends $region] least most
        dict set ends $region [list [expr {min($least, $index)}] [expr {max($most, $index)}]]
    }
    set fields {}
    for {set field 0} {$field < 255} {incr field} {
        set index [float_print_entry $field]
        if {$index in [concat {*}[dict values $ends]]} {
            lappend fields $field
        }
    }
    return $fields
}

# Every power of two of those fields, the subnormal ones included
proc float_segment_powers {} {
    set values {}
    foreach field [float_segment_fields] {
        if {$field == 0} {
            for {set bit 0} {$bit < 23} {incr bit} {
                lappend values [expr {1 << $bit}]
            }
        } else {
            lappend values [expr {$field << 23}]
        }
    }
    return $values
}

proc float_digit_count {bits} {
    return [string length [dict get [marshal::decimal_f32 $bits] digits]]
}

# In each of those fields, the least and greatest value that prints one
# digit. Nine digits are needed only where the leading digit is 1 and the
# significand is large, so from each end of both regions the first two
# fields inward that hold such a value within 32 steps of the top of the
# field give one each.
proc float_digit_values {} {
    set values {}
    foreach field [float_segment_fields] {
        set single {}
        for {set k -46} {$k <= 39} {incr k} {
            for {set digit 1} {$digit <= 9} {incr digit} {
                set bits [float_bits [expr "${digit}e$k"]]
                if {($bits >> 23) == $field && [float_digit_count $bits] == 1} {
                    lappend single $bits
                }
            }
        }
        if {[llength $single] > 0} {
            lappend values [lindex $single 0] [lindex $single end]
        }
    }

    foreach {from step} {1 1 151 -1 152 1 254 -1} {
        set found 0
        for {set field $from} {$found < 2 && $field > 0 && $field < 255} {incr field $step} {
            set top [expr {($field << 23) | 0x7FFFFF}]
            for {set bits $top} {$bits > $top - 32} {incr bits -1} {
                if {[float_digit_count $bits] == 9} {
                    lappend values $bits
                    incr found
                    break
                }
            }
        }
    }
    return $values
}

# Values m 2^e whose bound (2m - 1) 2^(e - 1) or (2m + 1) 2^(e - 1) is a
# multiple of 10^p, with 10^p above the interval width 2^e, so that the
# bound is the one string of its length in reach. Reading the bound ties to
# the even m, so it is printed for an even m and not for an odd one. The
# four kinds take turns over e of 2 to 33, each with the least p and the
# least odd factor 2m -/+ 1 = 5^p d that 5 does not divide.
proc float_bound_ties {} {
    set values {}
    for {set e 2} {$e <= 33} {incr e} {
        set p [expr {int(floor($e * log10(2))) + 1}]
        set power [expr {5 ** $p}]
        lassign [lindex {{-1 0} {1 1} {1 0} {-1 1}} [expr {$e % 4}]] side parity
        set least [expr {((1 << 24) + 2 + $power) / $power | 1}]
        for {set factor $least} {$power * $factor < (1 << 25) - 1} {incr factor 2} {
            set significand [expr {($power * $factor - $side) / 2}]
            if {$factor % 5 == 0 || $significand % 2 != $parity} {
                continue
            }
            set bits   [float_pattern [expr {$e + 150}] $significand]
            set bound  [string trimright [expr {$factor << ($e - 1 - $p)}] 0]
            set digits [dict get [marshal::decimal_f32 $bits] digits]
            if {$parity == 0 && $digits ne $bound} {
                error "bound case [format %08x $bits] prints $digits, not $bound"
            }
            if {$parity == 1 && [string length $digits] <= [string length $bound]} {
                error "bound case [format %08x $bits] prints $digits, no longer than $bound"
            }
            lappend values $bits
            break
        }
    }
    return $values
}

# The binary32 edge set: carries at the middle of the product and between
# narrow chunks, the ends of the table regions, the extremes, one and nine digits and bound ties, each
# once, then all of them negated
proc float_edge_values {} {
    set values {}
    foreach bits [concat [float_carry_values] 0x4F8000CC [float_chunk_values] [float_segment_powers] \
                      0x00000001 0x007FFFFF 0x00800000 0x7F7FFFFF [float_digit_values] [float_bound_ties]] {
        set bits [expr {$bits}]
        if {$bits ni $values} {
            lappend values $bits
        }
    }
    set negatives {}
    foreach bits $values {
        lappend negatives [expr {$bits | 0x80000000}]
    }
    return [concat $values $negatives]
}

# The edge set as 64-bit slots. The upper half of a binary32 slot is
# ignored, so the negated half carries a fixed pattern there.
proc float_edge_slots {} {
    set slots {}
    foreach bits [float_edge_values] {
        if {$bits & 0x80000000} {
            set bits [expr {((($bits * 0x9E3779B1) & 0xFFFFFFFF) << 32) | $bits}]
        }
        lappend slots $bits
    }
    return $slots
}
