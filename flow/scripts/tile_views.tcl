source flow/scripts/session.tcl

read_db $build/4_place.odb
read_sdc flow/constraints/$level.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${level}_$role -cell_name $level $build/views/${level}_$role.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
