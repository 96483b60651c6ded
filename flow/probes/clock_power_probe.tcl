# Tree-cell power of a level's tree-stage database at TT on placement estimates, every input at an
# activity of 0.1. For comparing trials only: the gated branches run at the default activity.
# FLOW_SETTINGS=set.tcl FLOW_CORNER=TT FLOW_LEVEL=lstm_tile openroad -exit flow/probes/clock_power_probe.tcl
source flow/scripts/session.tcl
read_db $build/5_1_cts.odb
read_sdc flow/constraints/$level.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_power_activity -input -activity 0.1

set tree_cells {}
foreach inst [get_cells *] {
    if {[regexp {^(clkbuf|clkload|clock_)|delaybuf} [get_name $inst]]} {
        lappend tree_cells $inst
    }
}
report_power -instances $tree_cells > $build/clock_power.txt
set total 0.0
set report [open $build/clock_power.txt]
while {[gets $report line] >= 0} {
    if {[regexp {^\s*([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\S+} $line -> internal switching leakage cell]} {
        set total [expr {$total + $cell}]
    }
}
close $report
puts "CLOCKPOWER cells [llength $tree_cells] total_W $total"
