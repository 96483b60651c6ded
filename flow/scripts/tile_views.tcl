source flow/scripts/session.tcl

# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
set stage 6_final
if {[info exists ::env(FLOW_VIEWS_STAGE)]} {
    set stage $::env(FLOW_VIEWS_STAGE)
}
read_db $build/$stage.odb
if {$stage eq "6_final"} {
    set ::clock_tree_built 1
    read_sdc flow/constraints/$level.sdc
    read_spef $build/6_final_$role.spef
} else {
    read_sdc flow/constraints/$level.sdc
    source $platform/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    estimate_parasitics -placement
}

file mkdir $build/views
write_timing_model -library_name ${level}_$role -cell_name $level $build/views/${level}_$role.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
