source flow/scripts/session.tcl
source flow/scripts/stage_report.tcl
source flow/scripts/fences.tcl
source flow/scripts/lockup_clock.tcl
source flow/scripts/hold_repair.tcl

read_db $build/5_1_cts.odb
# The SRAM pin channels have no rows, so a hold buffer that repair puts at an SRAM pin needs a
# longer move than the legalizer's default (+/- 500 sites, 100 rows): at global route of the top of
# runs/engine_cts_7.rst, ten such buffers found no site (DPL-0036). The level's placement limit is
# used, as in the top's clock-tree and ECO stages. A failed legalization writes the database, for
# the failing cells to be read.
proc legalize_route {name} {
    global build
    set displacement {}
    if {[info exists ::max_displacement]} {
        set displacement [list -max_displacement $::max_displacement]
    }
    join_fences
    if {[catch {detailed_placement {*}$displacement} message]} {
        write_db $build/5_2_grt_${name}_unlegal.odb
        error $message
    }
}
source flow/scripts/scenes.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $::env(FLOW_DONT_USE)

# Capacity is held back most on the lower layers, where pin access crowds the router.
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_2_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report 5_2_grt_initial

# SRAM clock aim
if {[info exists clock_sram_advance]} {
    source flow/scripts/engine_sram_clock.tcl
}

# electrical and timing repair on routed parasitics
repair_data_nets $slew_margin
global_route -start_incremental
if {[info exists clock_slew_limit]} {
    repair_clock_slew $clock_slew_limit {}
}
legalize_route repair_design
global_route -end_incremental
estimate_parasitics -global_routing
if {[info exists hold_delay_cells]} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
        -max_buffer_percent $hold_buffer_percent -skip_gate_cloning -verbose
    repair_hold_with_delay_cells $route_hold_margin
} else {
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $route_hold_margin -repair_tns 100 \
        -max_buffer_percent $hold_buffer_percent -skip_gate_cloning -verbose
}

# The hold buffers and the nets rebuffered for setup load some drivers past the slew limit again
# (22 pins at the end of the stage on the top of runs/engine_cts_6.rst), so the electrical repair
# runs once more.
repair_data_nets $slew_margin
global_route -start_incremental
legalize_route repair_timing
tee -file $build/reports/5_2_grt_overflow.txt {
    global_route -end_incremental -verbose -congestion_report_file $build/reports/5_2_grt_congestion_final.rpt
}
check_placement -verbose

# ASAP7 has no antenna rules and no diode cell, so this only confirms that nothing is found.
check_antennas -report_file $build/reports/5_2_grt_antenna.rpt

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

estimate_parasitics -global_routing
stage_report 5_2_grt
write_guides $build/5_2_grt.guide
write_db $build/5_2_grt.odb
