source flow/scripts/session.tcl
if {[info exists ::env(FLOW_BUILD)]} {
    set build $::env(FLOW_BUILD)
}

read_db $build/5_4_eco_preroute.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# changed nets
set changed {}
set nets_file [open $build/reports/5_4_eco_nets.txt]
foreach name [split [string trim [read $nets_file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: changed net $name not found"
    }
    dict set changed $name $net
}
close $nets_file
if {![dict size $changed]} {
    error "eco: $build/reports/5_4_eco_nets.txt names no net"
}

# The ECO routes its changed nets in one session with every other net held fixed, to the flow's
# usual iteration limit. This needs a database whose non-default rules the route stage has set to
# the layer's own values below the clock layers. On one routed before that, a new session reads
# the clock nets' pin stubs as spacing markers and stops with DRT-1231 (runs/router_markers_1.rst).
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $changed [$net getName]]} {
        $net setWireType FIXED
        lappend held $net
    }
}
puts "eco: [dict size $changed] changed nets, [llength $held] nets held fixed"
set start [clock seconds]
detailed_route -output_drc $build/reports/5_4_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
puts "eco: detailed_route [expr {[clock seconds] - $start}] s"
foreach net $held {
    $net setWireType ROUTED
}

# markers and changed nets left without wires
set markers 0
set drc [open $build/reports/5_4_eco_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $drc
set unrouted {}
dict for {name net} $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
set report [open $build/reports/5_4_eco_route.txt w]
puts $report "drc_markers $markers"
puts $report "changed_nets [dict size $changed]"
puts $report "held_nets [llength $held]"
puts $report "unrouted_nets [llength $unrouted]"
foreach name [lrange $unrouted 0 19] {
    puts $report "  $name"
}
close $report
puts "eco: $markers router markers, [llength $unrouted] changed nets without wires"
if {$markers} {
    error "eco: $markers router markers left, see $build/reports/5_4_eco_drc.rpt"
}
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] changed nets have no wires, first [lindex $unrouted 0]"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $build/5_4_eco.odb
