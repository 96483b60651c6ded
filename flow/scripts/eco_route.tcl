source flow/scripts/session.tcl

read_db $build/5_4_eco_preroute.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The detailed router of an ECO round finds its access points with the routed wires in place, and
# it can stop on a pin that the round never touched because that pin was left with none (DRT-1231
# on the scan-enable pin of u_embed_ring/g_group[2].entry_q[0][5] on the routed top of
# runs/engine_route_2.rst, with no changed cell in its row or the row above). Each attempt that
# stops so names its pin in the access file, and the next attempt takes up the wires of every net
# on the cells within 2 um of each named pin, so that they are routed again with the rest.
set changed {}
if {[file exists $build/reports/5_4_eco_changed.txt]} {
    set list [open $build/reports/5_4_eco_changed.txt]
    set changed [split [string trim [read $list]] \n]
    close $list
}
set access_file $build/reports/5_4_eco_access.txt
set pins {}
if {[file exists $access_file]} {
    set list [open $access_file]
    set pins [split [string trim [read $list]] \n]
    close $list
}
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set taken {}
foreach pin $pins {
    set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
    if {$inst eq "NULL"} {
        error "eco: $pin is not in the block"
    }
    set box [$inst getBBox]
    puts "eco: $pin had no access point; cells within 2 um:"
    foreach other [$block getInsts] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach
            || [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach || ![$other isCore]} {
            continue
        }
        puts [format "eco:   %-60s %-26s (%.3f, %.3f) %s" [$other getName] [[$other getMaster] getName] \
            [expr {[$near xMin] / 1000.0}] [expr {[$near yMin] / 1000.0}] \
            [expr {[$other getName] in $changed ? "changed by the round" : "unchanged"}]]
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                dict set taken [$net getName] 1
            }
        }
    }
}
puts "eco: wires of [dict size $taken] more nets taken up"

set route_log $build/logs/5_4_eco_route.log
if {[catch {
    tee -file $route_log [list detailed_route -output_drc $build/reports/5_4_eco_drc.rpt \
        -droute_end_iter $route_end_iteration -verbose 1]
} message]} {
    set found {}
    set log [open $route_log]
    while {[gets $log line] >= 0} {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] && $pin ni $pins} {
            lappend found $pin
        }
    }
    close $log
    if {[llength $found]} {
        set list [open $access_file a]
        puts $list [join $found \n]
        close $list
        puts "eco: no access point on [join $found {, }]"
        exit 3
    }
    error "eco: detailed routing stopped ($message)"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $build/5_4_eco.odb
