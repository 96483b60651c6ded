source flow/scripts/session.tcl

# One round of the ECO's detailed route, each in a session of its own: a second detailed_route in
# one session read every marker twice and routed nothing new (runs/tile_eco_1.rst).
set round $::env(ECO_ROUND)
if {$round == 0} {
    read_db $build/5_4_eco_preroute.odb
} else {
    read_db $build/5_4_eco_round[expr {$round - 1}].odb
}
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set changed {}
set nets_file [open $build/reports/5_4_eco_nets.txt]
foreach name [split [string trim [read $nets_file]] \n] {
    dict set changed $name 1
}
close $nets_file

# The nets of the markers of the last round that lie on a changed net
proc marker_nets {file_name} {
    global changed
    set drc [open $file_name]
    set text [read $drc]
    close $drc
    set markers 0
    set nets {}
    foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        incr markers
        set names {}
        set on_changed 0
        foreach source [split $sources { }] {
            if {[regexp {^net:(.*)$} $source -> name]} {
                set name [string map {\\/ /} $name]
                lappend names $name
                if {[dict exists $changed $name]} {
                    set on_changed 1
                }
            }
        }
        if {$on_changed} {
            puts "eco: marker on a changed net: $sources"
            foreach name $names {
                dict set nets $name 1
            }
        }
    }
    return [list $markers $nets]
}

# Both nets of such a marker lose their wires and are routed again from their guides, so the net
# beside the change counts as rerouted from then on.
if {$round > 0} {
    lassign [marker_nets $build/reports/5_4_eco_drc_round[expr {$round - 1}].rpt] markers nets
    dict for {name flag} $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: net $name of a marker not found"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set changed $name 1
    }
    puts "eco: round $round routes [dict size $nets] nets of the last round's markers again"
    set nets_file [open $build/reports/5_4_eco_nets.txt w]
    foreach name [dict keys $changed] {
        puts $nets_file $name
    }
    close $nets_file
}

# The detailed router reads 254 spacing markers between clock nets and the M1 and M2 rails on the
# released tile unchanged, which the sign-off deck passes (runs/tile_eco_1.rst), and would reroute
# untouched nets all over the tile to repair them. So every unchanged net is held fixed, and a
# round ends after the first repair iteration.
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $changed [$net getName]]} {
        $net setWireType FIXED
        lappend held $net
    }
}
detailed_route -output_drc $build/reports/5_4_eco_drc_round$round.rpt -droute_end_iter 1 -verbose 1
foreach net $held {
    $net setWireType ROUTED
}

lassign [marker_nets $build/reports/5_4_eco_drc_round$round.rpt] markers nets
puts "eco: round $round, $markers router markers, [dict size $nets] nets on markers of changed nets, [dict size $changed] nets rerouted"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $build/5_4_eco_round$round.odb
set status [open $build/reports/5_4_eco_round$round.txt w]
puts $status [expr {[dict size $nets] ? "markers_on_changed_nets [dict size $nets]" : "clean"}]
close $status
