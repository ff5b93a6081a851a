# ============================================================================
# run.tcl : runs the reference model's own tests
# ============================================================================

set test_directory  [file dirname [file normalize [info script]]]
set root            [file dirname [file dirname $test_directory]]
set model_directory [file join $root model]

# optional glob on test names
set pattern    [expr {[llength $argv] > 0 ? [lindex $argv 0] : "*"}]
set time_limit 30
set passed     0
set failed     0

proc report {name ok message} {
    global passed failed
    if {$ok} {
        incr passed
        puts "ok    $name"
    } else {
        incr failed
        puts "FAIL  $name: $message"
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {($failed > 0 || $passed == 0) ? 1 : 0}]
}

# sandbox with the check helpers
interp create sandbox
sandbox eval {
    set checks {}
    proc check {name ok {message ""}} {
        lappend ::checks [list $name [expr {$ok ? 1 : 0}] $message]
    }
    proc expect {name expected actual} {
        check $name [expr {$expected eq $actual}] "expected '$expected', got '$actual'"
    }
}
sandbox eval [list set test_directory $test_directory]
sandbox eval [list set model_directory $model_directory]

# load the model and the tests
set sources [list [file join $model_directory marshal_model.tcl] \
    [file join $test_directory oracle.tcl]]
lappend sources {*}[lsort [glob -nocomplain -directory $test_directory test_*.tcl]]
foreach source_file $sources {
    if {[catch {sandbox eval [list source $source_file]} message]} {
        report "load [file tail $source_file]" 0 $message
        finish
    }
}

# run every test under a time limit
set tests [lsort [sandbox eval {info procs test_*}]]
if {[llength $tests] == 0} {
    report "test discovery" 0 "no test procedures found"
}
foreach test $tests {
    if {![string match $pattern $test]} {
        continue
    }
    sandbox eval {set checks {}}
    interp limit sandbox time -seconds [expr {[clock seconds] + $time_limit}]
    set start [clock milliseconds]
    set status [catch {sandbox eval $test} message]
    interp limit sandbox time -seconds {}
    set elapsed [expr {([clock milliseconds] - $start) / 1000.0}]

    set checks [sandbox eval {set checks}]
    foreach item $checks {
        lassign $item name ok detail
        report "$test: $name" $ok $detail
    }
    if {$status != 0} {
        report "$test" 0 "stopped after ${elapsed} s: $message"
    } elseif {[llength $checks] == 0} {
        report "$test" 0 "made no checks"
    }
}
finish
