source flow/scripts/session.tcl
source flow/scripts/stage_report.tcl
source flow/scripts/fences.tcl

read_db $build/6_eco_input.odb
source flow/scripts/scenes.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc
read_spef -corner slow $build/6_eco_input_slow.spef
read_spef -corner fast $build/6_eco_input_fast.spef
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $::env(FLOW_DONT_USE)
stage_report 5_4_eco_input

set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# timing repair on the extracted parasitics
global_route -start_incremental
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -skip_gate_cloning -verbose

# Unchanged cells are locked, so that legalization moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
join_fences
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are taken up, so that both routers redo them.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $build/reports/5_4_eco_drc.rpt \
    -droute_end_iter $route_end_iteration -verbose 1

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $build/5_4_eco.odb
