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
