# A tile output carries its latest clock-to-output delay in one timing group and its earliest in one
# group for each edge. Max paths must take the latest and min paths the earliest, at 1 fF and with
# the top's 5% derate: rise 100 and 50 ps, fall 110 and 60 ps, derated to 105, 47.5, 115.5 and 57 ps.
read_liberty $::env(PARALLEL_ARCS_LIB)
read_verilog tests/cases/tile_views/parallel_arcs.v
link_design parallel_arcs
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock clk [get_ports q]
set_load 1 [get_ports q]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# arrivals are found on demand
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set expected {max rise 105.0 max fall 115.5 min rise 47.5 min fall 57.0}
set failures 0
foreach {side rf time} $expected {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::get_port_pin [get_ports q]] vertices] 0] \
        [dict get {rise rise fall fall} $rf] $side]
    set arrival [format %.1f [expr {[$path arrival] * 1e12}]]
    if {$arrival != $time} {
        puts "FAIL parallel_arcs: $side $rf arrival $arrival ps, expected $time ps"
        incr failures
    } else {
        puts "parallel_arcs: $side $rf arrival $arrival ps"
    }
}
if {$failures} {
    exit 1
}
puts "PASS parallel_arcs: the latest arc for max paths and the earliest for min paths"
