# ============================================================================
# lane_constants.tcl : table region C, the lane constants
# ============================================================================

# Region C layout
#   669 to 687   10^d * 2^64, d = index - 669, for rescale with d of 0 to 18
#   688 to 705   floor(2^129 / 10^n) + 1, n = index - 687, for rescale with d = -n
#   706 to 767   unused, zero

proc ::lane_constant {index} {
    set scale_base   669
    set divide_base  687
    set divide_last  705

    if {$index < $scale_base || $index > 767} {
        error "lane_constant: index $index is outside region C (669 to 767)"
    }

    # Scale factors
    if {$index <= $divide_base} {
        set power [expr {$index - $scale_base}]
        return [expr {10 ** $power << 64}]
    }

    # Reciprocals, one above the floor so that every quotient is exact
    if {$index <= $divide_last} {
        set power [expr {$index - $divide_base}]
        return [expr {2 ** 129 / 10 ** $power + 1}]
    }

    return 0
}
