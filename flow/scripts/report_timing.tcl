source flow/scripts/session.tcl

read_db $build/4_place.odb
read_sdc flow/constraints/$level.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

set mode $::env(SIGNOFF_MODE)
set reports $build/reports
set setup_report $reports/4_place_timing_$mode.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $setup_report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $reports/4_place_hold_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical_$mode.rpt

# worst paths in brief: start, end, slack and the three largest stage delays
set summary [open $reports/4_place_summary_$mode.txt w]
puts $summary "mode $mode corner $corner"
puts $summary "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
set rank 0
foreach line [split [read [open $setup_report]] \n] {
    set words [regexp -all -inline {\S+} $line]
    set edge [lsearch -regexp $words {^[v^]$}]
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
        set stages {}
    } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
        continue
    } elseif {$edge >= 2 && [string match (*) [lindex $words $edge+2]]} {
        lappend stages [list [lindex $words $edge-2] "[lindex $words $edge+1] [lindex $words $edge+2]"]
    } elseif {[regexp {^\s+([-0-9.]+)\s+slack} $line -> slack]} {
        incr rank
        puts $summary "path $rank slack_ps $slack"
        puts $summary "  from $start"
        puts $summary "  to   $end"
        foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
            puts $summary "  [format %6.1f [lindex $stage 0]] ps  [lindex $stage 1]"
        }
    }
}
close $summary

# Constraint holes fail the stage in every mode. Mode shift leaves scan_en free, so OpenSTA passes the
# clock through every clock gate there too.
if {![check_setup -verbose]} {
    error "check_setup found unconstrained points"
}
