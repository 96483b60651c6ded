source flow/scripts/session.tcl
if {[info exists ::env(FLOW_BUILD)]} {
    set build $::env(FLOW_BUILD)
}

read_db $build/6_eco_input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# first two-pin data net by name driven from slot 0's pipe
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
    error "eco: no two-pin data net in slot 0"
}
foreach iterm [$chosen getITerms] {
    if {$iterm ne [$chosen getFirstOutput]} {
        set load $iterm
    }
}
puts "eco: buffer on [$chosen getName], from [[[$chosen getFirstOutput] getInst] getName] to [[$load getInst] getName]/[[$load getMTerm] getName]"

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# buffer beside the load
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer [odb::dbInst_create $block $master eco_check_buffer]
set output [odb::dbNet_create $block eco_check_buffered]
$buffer setLocation {*}[[$load getInst] getLocation]
$buffer setPlacementStatus PLACED
$load disconnect
$load connect $output
[$buffer findITerm A] connect $chosen
[$buffer findITerm Y] connect $output

# legalize the buffer alone
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $before {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
lassign [$buffer getLocation] x y
puts [format "eco: buffer at %.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

odb::dbWire_destroy [$chosen getWire]
global_route -end_incremental

write_db $build/5_4_eco_preroute.odb
set nets_file [open $build/reports/5_4_eco_nets.txt w]
puts $nets_file [$chosen getName]
puts $nets_file [$output getName]
close $nets_file
