# ============================================================================
# table.tcl : table entries and the table.hex generator
# ============================================================================

namespace eval marshal {
    variable table_entries  768
    variable power_entries  326
    variable inverse_last   668
    variable entry_bits     125
    variable table_cache
    array set table_cache {}
}

proc marshal::bit_length {value} {
    if {$value == 0} {
        return 0
    }
    return [string length [format %llb $value]]
}

proc marshal::pow5_bits {i} {
    return [bit_length [expr {5 ** $i}]]
}

proc marshal::table_entry {index} {
    variable table_entries
    variable power_entries
    variable inverse_last
    variable entry_bits
    variable table_cache

    if {[info exists table_cache($index)]} {
        return $table_cache($index)
    }
    if {![string is integer -strict $index] || $index < 0 || $index >= $table_entries} {
        error "marshal: table index $index out of range"
    }

    # powers of five
    if {$index < $power_entries} {
        set shift [expr {$entry_bits - [pow5_bits $index]}]
        if {$shift >= 0} {
            set value [expr {(5 ** $index) << $shift}]
        } else {
            set value [expr {(5 ** $index) >> -$shift}]
        }

    # inverse powers of five
    } elseif {$index <= $inverse_last} {
        set i     [expr {$index - $power_entries}]
        set value [expr {(1 << ([pow5_bits $i] - 1 + $entry_bits)) / (5 ** $i) + 1}]

    # lane constants
    } else {
        if {[info commands ::lane_constant] ne ""} {
            set value [::lane_constant $index]
        } elseif {[info commands ::marshal::lane_constant] ne ""} {
            set value [::marshal::lane_constant $index]
        } else {
            error "marshal: lane_constant is not defined, entry $index has no value"
        }
        if {![string is entier -strict $value] || $value < 0 || $value >= (1 << 128)} {
            error "marshal: lane_constant $index gives '$value', not a 128-bit value"
        }
    }

    set table_cache($index) $value
    return $value
}

# Write every entry as one line of 32 hex digits
proc marshal::write_table {path} {
    variable table_entries
    set lines {}
    for {set index 0} {$index < $table_entries} {incr index} {
        lappend lines [format %032llx [table_entry $index]]
    }
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

# Generator: tclsh model/table.tcl ?output?
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
    set model_directory [file dirname [file normalize [info script]]]
    set output [file join [file dirname $model_directory] tests cases table.hex]
    if {[llength $::argv] > 0} {
        set output [lindex $::argv 0]
    }
    set constants [file join $model_directory lane_constants.tcl]
    if {![file exists $constants]} {
        puts stderr "table.tcl: $constants is missing, so entries 669 to 767 have no value"
        exit 1
    }
    source $constants
    if {[catch {marshal::write_table $output} message]} {
        puts stderr "table.tcl: $message"
        exit 1
    }
    puts "table.tcl: wrote $output"
}
