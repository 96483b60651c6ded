proc stage_report {stage} {
    global build

    set report [open $build/reports/$stage.txt w]
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts $report "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]"
    puts $report "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]"
    puts $report "hold_wns_fast_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]"
    puts $report "hold_wns_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]"
    puts $report "hold_tns_fast_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]"

    # register clock pins, midway between early and late arrival
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set arrivals {}
        dict for {pin scenes} $pins {
            dict for {scene time} $scenes {
                dict lappend arrivals $scene [sta::time_sta_ui $time]
            }
        }
        dict for {scene times} $arrivals {
            set times [lsort -real $times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $report [format "latency %s %s registers %d min_ps %.1f mean_ps %.1f max_ps %.1f spread_ps %.1f" \
                $clock $scene [llength $times] [lindex $times 0] $mean [lindex $times end] \
                [expr {[lindex $times end] - [lindex $times 0]}]]
        }
    }

    # cells without fill and taps, utilization with taps
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        switch -glob [$master getType] {
            BLOCK* {set macro_area [expr {$macro_area + $area}]}
            CORE_SPACER {}
            CORE_WELLTAP - ENDCAP* {set tap_area [expr {$tap_area + $area}]}
            default {
                incr cells
                set cell_area [expr {$cell_area + $area}]
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts $report "cells $cells"
    puts $report "cell_area_um2 [format %.1f $cell_area]"
    puts $report "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]"
    close $report

    report_clock_skew -scenes slow -digits 1 > $build/reports/${stage}_skew.rpt
    report_clock_skew -hold -scenes fast -digits 1 >> $build/reports/${stage}_skew.rpt
    report_clock_latency -scenes {slow fast} -digits 1 >> $build/reports/${stage}_skew.rpt
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $build/reports/${stage}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $build/reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_electrical.rpt
}
