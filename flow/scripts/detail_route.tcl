source flow/scripts/session.tcl

read_db $build/5_2_grt.odb
if {![grt::have_routes]} {
    error "$build/5_2_grt.odb holds no global routes"
}

# The clock tree's rules, and the top's trunk rule, double the spacing on every layer. The router
# tapers a clock net to the default rule at its pins, but a new session reads no taper from the
# database and checks the pin stubs on M1 and M2 at the doubled spacing against the rails
# (runs/router_markers_1.rst). The rules therefore keep the layer's own width and spacing below
# the clock layers.
set tech [ord::get_db_tech]
set clock_level [[$tech findLayer $min_clock_layer] getRoutingLevel]
set relaxed 0
foreach rule [[ord::get_db_block] getNonDefaultRules] {
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $clock_level} {
            continue
        }
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            $layer_rule setWidth [$layer getWidth]
            $layer_rule setSpacing [$layer getSpacing]
            incr relaxed
        }
    }
}
puts "route: $relaxed layer rules below $min_clock_layer set to the layer's width and spacing"

# detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $build/reports/5_3_route_drc.rpt -output_maze $build/logs/5_3_route_maze.log \
    -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $build/reports/5_3_route_antenna.rpt

# nets left without wires and the router's own markers
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set markers 0
set drc [open $build/reports/5_3_route_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $drc

set report [open $build/reports/5_3_route.txt w]
puts $report "drc_markers $markers"
puts $report "unrouted_nets [llength $unrouted]"
foreach name [lrange $unrouted 0 19] {
    puts $report "  $name"
}
close $report
report_wire_length -summary -detailed_route > $build/reports/5_3_route_wire_length.rpt
if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wires, first [lindex $unrouted 0]"
}

write_db $build/5_3_route.odb
