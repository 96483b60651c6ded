# The latest register clock pins in flat timing through both levels, with the leaf that drives each,
# in the session of scripts/clock_tree_report.tcl. For run records; scripts/clock_tree_report.tcl
# judges insertion delay and skew.
# Environment as make measure-clock-tree sets it (scripts/measure.mk, flat_env at SS), with
# MEASURE_REPORT naming a scratch file: sta -exit flow/probes/late_clock_sinks.tcl
source scripts/flat_session.tcl
set arrivals {}
foreach pin [all_registers -clock_pins] {
    catch {set arrival [get_property $pin arrival_max_rise]} arrival
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
}
set arrivals [lsort -real -decreasing -index 0 $arrivals]
set over 0
foreach entry $arrivals {
    if {[lindex $entry 0] > 595.0} {
        incr over
    }
}
puts "late sinks: $over of [llength $arrivals] clock pins after 595 ps"
foreach entry [lrange $arrivals 0 59] {
    lassign $entry arrival name
    set net [get_nets -of_objects [get_pins $name]]
    set leaf [get_pins -of_objects $net -filter "direction == output"]
    puts [format "%.1f ps %s, leaf %s" $arrival $name [get_full_name $leaf]]
}
