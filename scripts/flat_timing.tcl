source scripts/flat_session.tcl

# setup at the slow corner, hold at the fast one
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set violations [sta::endpoint_violation_count $side]
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > [file rootname $::env(MEASURE_REPORT)]_paths.rpt

# An unset slack means that no path reached an endpoint at all.
if {abs($wns) > 1e6} {
    result 0 ${check}_$corner "no $check path was timed"
} else {
    result [expr {$wns >= 0.0}] ${check}_$corner \
        "WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps, $violations violating endpoints"
}

# every endpoint constrained, and no clock, delay or loop missing
set clean [sta::with_output_to_variable text {check_setup -verbose}]
set unconstrained 0
set findings {}
set examples {}
foreach line [split $text \n] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> count]} {
        set unconstrained $count
    } elseif {[regexp {^\S} $line]} {
        lappend findings [string tolower [string trim [regsub {^Warning: } $line {}] .] 0 0]
    } elseif {[llength $examples] < 3 && [string trim $line] ne ""} {
        lappend examples [string trim $line]
    }
}
set detail "$unconstrained unconstrained endpoints"
if {[llength $findings]} {
    append detail ", also [join $findings {, }]"
}
if {[llength $examples]} {
    append detail " ([join $examples {, }])"
}
result [expr {$clean && !$unconstrained && ![llength $findings]}] constrained_$corner $detail

# parasitics on every driver
if {$parasitics ne "none"} {
    result [expr {$unannotated eq "0"}] parasitics_$corner "$unannotated drivers without parasitics"
}

finish flat_timing_$corner "flat $check at $corner, WNS [format %.1f $wns] ps$caveat"
