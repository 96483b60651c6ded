set report [open $::env(MEASURE_REPORT) w]
set failures 0

proc note {text} {
    global report
    puts $report $text
    puts $text
    flush $report
}

proc result {ok name detail} {
    global failures
    note "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

# the last line carries the verdict of every line above it
proc finish {name summary} {
    global failures report
    result [expr {!$failures}] $name $summary
    close $report
    exit [expr {$failures ? 1 : 0}]
}
