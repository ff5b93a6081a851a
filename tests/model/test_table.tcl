# ============================================================================
# test_table.tcl : table entry and table.hex tests
# ============================================================================

proc test_table_entries {} {
    # values worked by hand, and entry 327 as in Ryu's 125-bit table
    expect "entry 0"   [expr {1 << 124}]               [marshal::table_entry 0]
    expect "entry 1"   [expr {5 << 122}]               [marshal::table_entry 1]
    expect "entry 53"  [expr {(5 ** 53) << 1}]         [marshal::table_entry 53]
    expect "entry 54"  [expr {(5 ** 54) >> 1}]         [marshal::table_entry 54]
    expect "entry 326" [expr {(1 << 125) + 1}]         [marshal::table_entry 326]
    expect "entry 327" [expr {(1844674407370955161 << 64) | 11068046444225730970}] \
        [marshal::table_entry 327]

    # bit length of 5^i against floor(i log2 5) + 1
    set bad 0
    for {set i 0} {$i <= 342} {incr i} {
        if {[marshal::pow5_bits $i] != (($i * 1217359) >> 19) + 1} {
            incr bad
        }
    }
    check "bit length of 5^i" [expr {$bad == 0}] "$bad wrong"

    # region A: 125 bits, below 5^i scaled by less than one
    set bad 0
    for {set i 0} {$i <= 325} {incr i} {
        set entry [marshal::table_entry $i]
        set shift [expr {125 - [marshal::pow5_bits $i]}]
        set power [expr {5 ** $i}]
        if {$shift >= 0} {
            set ok [expr {$entry == ($power << $shift)}]
        } else {
            set ok [expr {($entry << -$shift) <= $power && $power < (($entry + 1) << -$shift)}]
        }
        if {!$ok || [string length [format %llb $entry]] != 125} {
            incr bad
        }
    }
    check "powers of five" [expr {$bad == 0}] "$bad wrong"

    # region B: above 2^(b-1+125) / 5^i by less than one
    set bad 0
    for {set i 1} {$i <= 342} {incr i} {
        set entry [marshal::table_entry [expr {326 + $i}]]
        set power [expr {5 ** $i}]
        set scaled [expr {1 << ([marshal::pow5_bits $i] - 1 + 125)}]
        if {!(($entry - 1) * $power < $scaled && $scaled < $entry * $power)} {
            incr bad
        }
    }
    check "inverse powers of five" [expr {$bad == 0}] "$bad wrong"
    check "index 768 refused" [catch {marshal::table_entry 768}] "no error raised"
}

# Runs the generator from a scratch copy with the given lane constants
proc run_generator {constants} {
    set directory /tmp/marshal_model_test_[pid]
    file delete -force $directory
    file mkdir $directory/model $directory/tests/cases
    file copy [file join $::model_directory table.tcl] $directory/model/table.tcl
    if {$constants ne ""} {
        set channel [open $directory/model/lane_constants.tcl w]
        puts $channel $constants
        close $channel
    }
    set status [catch {exec [info nameofexecutable] $directory/model/table.tcl 2>@1} output]
    set lines {}
    if {[file exists $directory/tests/cases/table.hex]} {
        set channel [open $directory/tests/cases/table.hex]
        set lines [split [string trimright [read $channel] \n] \n]
        close $channel
    }
    file delete -force $directory
    return [list $status $output $lines]
}

proc test_table_generator {} {
    lassign [run_generator ""] status output lines
    check "fails without lane constants" [expr {$status != 0 && [llength $lines] == 0}] \
        "status $status, [llength $lines] lines, output $output"

    lassign [run_generator {proc lane_constant {index} {return [expr {$index << 100}]}}] \
        status output lines
    check "writes 768 lines" [expr {$status == 0 && [llength $lines] == 768}] \
        "status $status, [llength $lines] lines, output $output"
    set bad 0
    set index 0
    foreach line $lines {
        if {![regexp {^[0-9a-f]{32}$} $line]} {
            incr bad
        } elseif {$index < 669 && ("0x$line" != [marshal::table_entry $index])} {
            incr bad
        } elseif {$index >= 669 && ("0x$line" != ($index << 100))} {
            incr bad
        }
        incr index
    }
    check "lines hold the entries" [expr {$bad == 0 && $index == 768}] "$bad bad lines of $index"

    lassign [run_generator {proc lane_constant {index} {return [expr {1 << 128}]}}] \
        status output lines
    check "refuses a constant over 128 bits" [expr {$status != 0}] "status $status"
}

# The project's table file must hold the model's entries
proc test_table_file {} {
    set path [file join [file dirname [file dirname $::test_directory]] tests cases table.hex]
    if {![file exists $path]} {
        check "tests/cases/table.hex present" 0 "$path is missing"
        return
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set bad 0
    set index 0
    foreach line $lines {
        if {![regexp {^[0-9a-f]{32}$} $line] || "0x$line" != [marshal::table_entry $index]} {
            incr bad
        }
        incr index
    }
    check "tests/cases/table.hex matches" [expr {$bad == 0 && $index == 768}] \
        "$bad bad lines of $index"
}
