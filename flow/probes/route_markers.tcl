# Route marker probe: a new detailed-router session on a routed database, with every net's wires
# held fixed, so that the router's first iteration only reads its markers and routes nothing.
# The ECO's rounds end at iteration 1, as the default does here (PROBE_END_ITERATION).
# It writes the marker report and a summary by rule, layer and net class, and no database.
#   PROBE_DB=build/lstm_tile/6_final.odb PROBE_NAME=released FLOW_LEVEL=lstm_tile FLOW_STAGE=probe \
#   FLOW_DONT_USE='' openroad -no_init -no_splash -threads 4 -exit flow/probes/route_markers.tcl
source flow/scripts/session.tcl

read_db $::env(PROBE_DB)
set name $::env(PROBE_NAME)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set held 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        $net setWireType FIXED
        incr held
    }
}
puts "probe: $held nets held fixed"
file mkdir $build/probe
set start [clock seconds]
set end_iteration 1
if {[info exists ::env(PROBE_END_ITERATION)]} {
    set end_iteration $::env(PROBE_END_ITERATION)
}
detailed_route -output_drc $build/probe/${name}_drc.rpt -droute_end_iter $end_iteration -verbose 1
puts "probe: detailed_route [expr {[clock seconds] - $start}] s"

# markers by rule, layer and the class of each net
proc net_class {source} {
    if {![regexp {^net:(.*)$} $source -> net]} {
        return [lindex [split $source :] 0]
    }
    if {$net in {VDD VSS}} {
        return rail
    }
    if {[regexp {clk|clock} $net]} {
        return clock
    }
    return data
}
set drc [open $build/probe/${name}_drc.rpt]
set text [read $drc]
close $drc
set summary {}
set markers 0
foreach {match rule sources layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $text] {
    set classes [lsort [lmap source [split [string trim $sources] { }] {net_class $source}]]
    dict incr summary "$rule | $layer | [join $classes { against }]"
    incr markers
}
if {$markers != [regexp -all {violation type:} $text]} {
    error "probe: [regexp -all {violation type:} $text] markers in the report, $markers parsed"
}
set out [open $build/probe/${name}_summary.txt w]
puts $out "markers $markers"
foreach key [lsort [dict keys $summary]] {
    puts $out "[format %5d [dict get $summary $key]]  $key"
}
close $out
puts "probe: $markers markers"
