# Route ECO probe: one buffer added on a data net of a routed tile, placed beside the net's load
# with every other cell locked, and its two nets routed in one detailed-router session with every
# other net held fixed, as the tile's ECO route does. It reports the router's markers, any net
# whose wires the session changed though it was held fixed, and writes PROBE_OUT.
#   PROBE_DB=build/lstm_tile/6_final.odb PROBE_OUT=build/lstm_tile/probe/eco_probe.odb \
#   FLOW_LEVEL=lstm_tile FLOW_STAGE=probe FLOW_DONT_USE='' \
#   openroad -no_init -no_splash -threads 4 -exit flow/probes/route_eco_probe.tcl
source flow/scripts/session.tcl

read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# the first two-pin data net, by name, driven by a cell of slot 0's pipe
set chosen {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2
        || [llength [$net getBTerms]] || [$net getWire] eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {u_cells/g_slot*0*.u_pipe/*} [[$driver getInst] getName]]} {
        continue
    }
    set chosen $net
    break
}
if {$chosen eq ""} {
    error "probe: no data net found"
}
foreach iterm [$chosen getITerms] {
    if {$iterm ne [$chosen getFirstOutput]} {
        set load $iterm
    }
}
puts "probe: buffer on [$chosen getName], from [[[$chosen getFirstOutput] getInst] getName] to [[$load getInst] getName]/[[$load getMTerm] getName]"

# wires of every other net before the change
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set items {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend items [$wire getOpcode $index] [$wire getData $index]
    }
    return $items
}
set before {}
foreach net [$block getNets] {
    if {![$net isSpecial] && $net ne $chosen} {
        dict set before [$net getName] [wire_signature $net]
    }
}

# buffer beside the load, every existing cell locked
remove_fillers
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
set buffer [odb::dbInst_create $block $master probe_eco_buffer]
set output [odb::dbNet_create $block probe_eco_buffered]
$buffer setLocation {*}[[$load getInst] getLocation]
$buffer setPlacementStatus PLACED
$load disconnect
$load connect $output
[$buffer findITerm A] connect $chosen
[$buffer findITerm Y] connect $output
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $placed {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
lassign [$buffer getLocation] x y
puts "probe: buffer at [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]"
odb::dbWire_destroy [$chosen getWire]
global_route -end_incremental

# one session, every unchanged net held fixed
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && $net ni [list $chosen $output]} {
        $net setWireType FIXED
        lappend held $net
    }
}
puts "probe: [llength $held] nets held fixed"
file mkdir $build/probe
set start [clock seconds]
detailed_route -output_drc $build/probe/eco_probe_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
puts "probe: detailed_route [expr {[clock seconds] - $start}] s"
foreach net $held {
    $net setWireType ROUTED
}

set markers 0
set drc [open $build/probe/eco_probe_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $drc
set changed {}
dict for {name signature} $before {
    if {[wire_signature [$block findNet $name]] ne $signature} {
        lappend changed $name
    }
}
puts "probe: $markers router markers, [llength $changed] held nets with changed wires [lrange $changed 0 9]"
foreach net [list $chosen $output] {
    if {[$net getWire] eq "NULL"} {
        error "probe: [$net getName] has no wires"
    }
}
write_db $::env(PROBE_OUT)
