# SRAM clock pins against the mean register arrival, and hold slack at every SRAM input, on a
# routed top with its extracted parasitics and sign-off's uncertainty (the flow's mode at the final
# stage). For run records; sign-off times the same checks in its own run.
# FLOW_LEVEL=lstm_engine FLOW_STAGE=6_final PROBE_INPUT=6_final openroad -exit flow/probes/sram_clock_hold.tcl
source flow/scripts/session.tcl
set input $::env(PROBE_INPUT)
read_db $build/$input.odb
source flow/scripts/scenes.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc
read_spef -corner slow $build/${input}_slow.spef
read_spef -corner fast $build/${input}_fast.spef

set times {}
dict for {pin scenes} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend times [sta::time_sta_ui [dict get $scenes slow]]
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "registers: mean %.1f ps, %.1f to %.1f ps over %d clock pins at SS" $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match lstm_tile* [$master getName]]} {
        continue
    }
    set name [$inst getName]
    set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $name/clk] vertices] 0] rise]
    set clock [sta::time_sta_ui [dict get $arrival clk slow]]
    # get_property returns slack in the user's unit (ps) already
    set slacks {}
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] ne "input" || [get_name $pin] eq "clk"} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
            lappend slacks $slack
        }
    }
    if {![llength $slacks]} {
        error "$name: no input with a hold slack"
    }
    set slacks [lsort -real $slacks]
    puts [format "%s: clock %.1f ps (%.1f ps ahead of the mean), hold at FF worst %.1f ps, median %.1f ps, %d inputs" \
        $name $clock [expr {$mean - $clock}] [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]] [llength $slacks]]
}
