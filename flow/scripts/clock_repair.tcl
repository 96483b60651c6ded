source flow/scripts/session.tcl
source flow/scripts/mirror.tcl
source flow/scripts/stage_report.tcl
source flow/scripts/fences.tcl

read_db $build/5_1_cts_tree.odb
source flow/scripts/scenes.tcl
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $::env(FLOW_DONT_USE)
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc
estimate_parasitics -placement

# setup and hold repair against the tree
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 \
    -max_buffer_percent $hold_buffer_percent -verbose
join_fences
detailed_placement
mirror_cells
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

estimate_parasitics -placement
stage_report 5_1_cts
write_db $build/5_1_cts.odb
