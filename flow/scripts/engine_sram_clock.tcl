# SRAM clock aim on global-route parasitics
# The tree stage aims each SRAM clock pin ahead of the mean register arrival on placement estimates,
# which put the SRAM branches 86 to 100 ps later than their routed arrival, against about 35 ps for
# the registers (runs/signoff_7.rst). The aim is therefore taken again here. An SRAM clocked earlier
# than it by more than the tolerance gets a delay buffer in front of the driver of its clock pin, one
# a round, and one that is clocked later is only reported.
proc sram_arrival_ps {pin} {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $arrival clk slow]]
}

proc sram_clock_aim {} {
    set times {}
    dict for {pin scenes} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        lappend times [sta::time_sta_ui [dict get $scenes slow]]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $::clock_sram_advance}]
}

set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $clock_trunk_macros} {
        lappend sram_pins [$inst findITerm $clock_macro_pin]
    }
}

for {set round 0} {1} {incr round} {
    sta::worst_slack_cmd max
    set aim [sram_clock_aim]
    set short {}
    set report {}
    foreach pin $sram_pins {
        set name [[$pin getInst] getName]
        set arrival [sram_arrival_ps [sta::find_pin $name/$clock_macro_pin]]
        lappend report [format "%s %.1f" $name $arrival]
        if {$arrival < $aim - $clock_sram_tolerance} {
            lappend short [list $pin [expr {$aim - $arrival}]]
        }
    }
    puts "sram round $round: aim [format %.1f $aim] ps, [join $report {, }]"
    if {![llength $short] || $round == $clock_sram_route_rounds} {
        break
    }

    global_route -start_incremental
    foreach entry $short {
        lassign $entry pin gap
        set driver [[[$pin getNet] getFirstOutput] getInst]
        set input [$driver findITerm A]
        set master [[ord::get_db] findMaster [lindex $clock_delay_buffers [expr {$gap < 15.0}]]]
        set delay [odb::dbInst_create $block $master clock_sram_delay_${round}_[lsearch $sram_pins $pin]]
        $delay setLocation {*}[$driver getLocation]
        $delay setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block [$delay getName]_clk]
        $delayed setSigType CLOCK
        set upstream [$input getNet]
        $input disconnect
        [$delay findITerm A] connect $upstream
        [$delay findITerm Y] connect $delayed
        $input connect $delayed
    }
    legalize_route sram_clock
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# The incremental routes above leave the estimator's database callbacks registered, so the clock
# nets that repair_data_nets then holds would invalidate their parasitics and stop repair_design
# with EST-0104. One repair here, with the clock nets held and the parasitics estimated again after
# holding them, ends with those callbacks released.
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
foreach net $held {
    $net setDoNotTouch 0
}
