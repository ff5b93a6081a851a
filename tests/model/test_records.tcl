# ============================================================================
# test_records.tcl : records, rows and counter tests
# ============================================================================

proc text_bytes {text} {
    set bytes {}
    foreach character [split $text ""] {
        lappend bytes [scan $character %c]
    }
    return $bytes
}

proc string_record {text} {
    return [list [string length $text] {*}[text_bytes $text]]
}

proc test_record_formats {} {
    expect "F64 1.0"         [string_record 1E0]        [marshal::record 0 0x3FF0000000000000]
    expect "F64 largest"     [string_record 1.7976931348623157E308] [marshal::record 0 0x7FEFFFFFFFFFFFFF]
    expect "F32 low half"    [string_record 1E-1]       [marshal::record 1 0x123456783DCCCCCD]
    expect "I64 -1"          [string_record -1]         [marshal::record 2 0xFFFFFFFFFFFFFFFF]
    expect "PARSE 1.5"       {8 0 0 0 0 0 0 248 63}     [marshal::record 3 1.5]
    expect "PARSE -0"        {8 0 0 0 0 0 0 0 128}      [marshal::record 3 -0]
    expect "PARSE error"     {254}                      [marshal::record 3 1.5x]
    expect "PARSE fallback"  {253}                      [marshal::record 3 1.00000000000000011103]
    expect "RESCALE"         {8 211 4 0 0 0 0 0 0}      [marshal::record 4 123456 -2]
    expect "RESCALE -13"     {8 243 255 255 255 255 255 255 255} [marshal::record 4 -125 -1]
    expect "RESCALE error"   {254}                      [marshal::record 4 1 19]
    foreach type {5 6 7} {
        expect "reserved type $type" {254} [marshal::record $type 0]
    }
    foreach type {0 1 2 3 4 5 6 7} {
        set value [expr {$type == 3 ? "bad text" : 0}]
        expect "null of type $type" {255} [marshal::record $type $value 0 1]
        expect "null flags of type $type" {null 1 error 0 fallback 0} \
            [marshal::flags $type $value 0 1]
    }
    expect "longest F64 record" 25 [llength [marshal::record 0 0x8010000000000000]]
    expect "longest I64 record" 21 [llength [marshal::record 2 0x8000000000000000]]
    expect "F64 record"      {4 45 48 69 48}            [marshal::record 0 0x8000000000000000]
    check  "type 8 refused"  [catch {marshal::record 8 0}] "no error raised"

    # flags
    expect "flags of a value"    {null 0 error 0 fallback 0} [marshal::flags 0 0]
    expect "flags of an error"   {null 0 error 1 fallback 0} [marshal::flags 6 0]
    expect "flags of a fallback" {null 0 error 0 fallback 1} \
        [marshal::flags 3 9007199254740993.0]
    expect "flags of a rescale error" {null 0 error 1 fallback 0} [marshal::flags 4 1 -19]
}

proc test_rows {} {
    set slot0 0x3FF0000000000000
    set slot1 0x4000000000000000
    set slot2 0x7FF0000000000000
    set slot3 0xC000000000000000
    set data [expr {$slot0 | ($slot1 << 64) | ($slot2 << 128) | ($slot3 << 192)}]

    set beats [list \
        [dict create type 0 data $data null 4 count 3 scale 0 end 0] \
        [dict create type 3 data -1.5e2 null 14 count 0 scale 0 end 0] \
        [dict create type 2 data 12 null 0 count 0 scale 0 end 1] \
        [dict create type 4 data [expr {1250 | ((-1250 & 0xFFFFFFFFFFFFFFFF) << 64)}] \
            null 0 count 1 scale 63 end 1] \
        [dict create type 3 data 7 null 1 count 0 scale 0 end 1] \
        [dict create type 6 data 0 null 2 count 2 scale 0 end 0]]

    set row0 [concat [marshal::record 0 $slot0] [marshal::record 0 $slot1] {255} \
        [marshal::record 0 $slot3] [marshal::record 3 -1.5e2] [string_record 12]]
    set row1 [concat [marshal::record 4 1250 -1] [marshal::record 4 -1250 -1]]
    set row2 {255}
    set rows [marshal::rows $beats]
    expect "complete rows only" 3     [llength $rows]
    expect "row of two beats"   $row0 [lindex $rows 0]
    expect "scale field 63"     $row1 [lindex $rows 1]
    expect "null PARSE"         $row2 [lindex $rows 2]
    expect "row 1 values" {8 125 0 0 0 0 0 0 0 8 131 255 255 255 255 255 255 255} [lindex $rows 1]

    # slots above the count are ignored
    set rows [marshal::rows [list [dict create type 2 data [expr {5 | (0xFF << 64)}] \
        null 2 count 0 scale 0 end 1]]]
    expect "slots above count" [list [string_record 5]] $rows

    # missing keys default to zero
    expect "defaults" [list [string_record 1E0]] \
        [marshal::rows [list [dict create type 0 data $slot0 end 1]]]

    check "PARSE count refused" \
        [catch {marshal::rows [list [dict create type 3 data 1 count 1 end 1]]}] "no error raised"

    # text given as the 256-bit slot value
    set bits [marshal::bits_of_text "2.5"]
    expect "text from bits" "2.5[string repeat \x00 29]" [marshal::text_of_bits $bits]
    expect "bits of text"   0x352E32 [format 0x%llX $bits]
}

proc test_counters {} {
    set beats [list \
        [dict create type 5 data 0 null 2 count 3 scale 0 end 0] \
        [dict create type 3 data 1e5x null 0 count 0 scale 0 end 0] \
        [dict create type 3 data 9007199254740993.0 null 0 count 0 scale 0 end 0] \
        [dict create type 4 data 1 null 0 count 0 scale 20 end 1] \
        [dict create type 0 data 0 null 15 count 3 scale 0 end 1]]
    expect "counts" {VALUE_COUNT 11 ERROR_COUNT 5 FALLBACK_COUNT 1 error_seen 1} \
        [marshal::counters $beats]
    expect "no errors" {VALUE_COUNT 1 ERROR_COUNT 0 FALLBACK_COUNT 0 error_seen 0} \
        [marshal::counters [list [dict create type 0 data 0 count 0 end 1]]]
}

proc test_speed {} {
    expr {srand(51)}
    set patterns {}
    for {set i 0} {$i < 300} {incr i} {
        lappend patterns [oracle::random_bits 64]
    }
    set start [clock microseconds]
    foreach bits $patterns {
        marshal::record 0 $bits
    }
    set print_time [expr {([clock microseconds] - $start) / 300000.0}]
    check "print under 5 ms a call" [expr {$print_time < 5.0}] "$print_time ms"

    set texts {}
    for {set i 0} {$i < 300} {incr i} {
        lappend texts [oracle::random_digits 1][oracle::random_digits 18]e[expr {int(rand() * 600) - 320}]
    }
    set start [clock microseconds]
    foreach text $texts {
        marshal::record 3 $text
    }
    set parse_time [expr {([clock microseconds] - $start) / 300000.0}]
    check "parse under 5 ms a call" [expr {$parse_time < 5.0}] "$parse_time ms"
}
