source flow/scripts/session.tcl

read_db $build/5_4_eco_preroute.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# A round that added or moved cells has its nets routed again from their guides with every other
# net's wires taken up as well. Routed incrementally, with the unchanged wires in place, the
# detailed router stopped on pins that the round never touched (DRT-1231) in every such ECO route
# of this top, after 25 to 60 minutes: on SE and SI pins of u_embed_ring's flip-flops in runs/engine_route_2.rst,
# runs/engine_route_4.rst and runs/engine_route_5.rst, and in both attempts of runs/signoff_2.rst
# (the second after the wires within 2 um of the first attempt's pins were taken up). A whole
# detailed route of the top from its guides has ended clean every time, in about 35 minutes.
proc take_up_wires {block} {
    set taken 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
    }
    puts "eco: wires of $taken nets taken up, every net routed from its guides"
}

set route_args [list -output_drc $build/reports/5_4_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]

# markers that the router left in its report
proc route_markers {report} {
    set markers 0
    set drc [open $report]
    while {[gets $drc line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $drc
    return $markers
}

# A round with few or no new or moved cells routes only the nets that lost their wires, with every
# other net held fixed, as the tile's ECO does (tile_eco_route.tcl); left free, the router took the
# whole top up again. The route stage has set the clock rules to the layer's own width and spacing
# below the clock layers, so the held clock stubs read no markers (runs/router_markers_1.rst).
set incremental [file exists $build/5_4_eco_incremental]
if {$incremental} {
    set held {}
    set open 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            $net setWireType FIXED
            lappend held $net
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr open
        }
    }
    puts "eco: few or no cells added or moved; $open nets without wires routed, [llength $held] nets held fixed"
    set start [clock seconds]
    set stopped [catch {detailed_route {*}$route_args} message]
    foreach net $held {
        $net setWireType ROUTED
    }
    if {$stopped} {
        puts "eco: the detailed route with the other nets held stopped after [expr {[clock seconds] - $start}] s ($message)"
        set incremental 0
    } else {
        set markers [route_markers $build/reports/5_4_eco_drc.rpt]
        puts "eco: detailed route with the other nets held, [expr {[clock seconds] - $start}] s, $markers markers"
        if {$markers} {
            set incremental 0
        }
    }
}
if {!$incremental} {
    take_up_wires $block
    detailed_route {*}$route_args
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $build/5_4_eco.odb
