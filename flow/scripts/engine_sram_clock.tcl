# SRAM clock aim on global-route parasitics
# The tree stage aims each SRAM clock pin ahead of the mean register arrival on placement estimates,
# which put the SRAM branches 86 to 100 ps later than their routed arrival, against about 35 ps for
# the registers (runs/signoff_7.rst). The aim is therefore taken again here. An SRAM clocked earlier
# than it by more than the tolerance gets delay buffers in front of the driver of its clock pin, and
# one that is clocked later is only reported.
proc sram_arrival_ps {pin} {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $arrival clk slow]]
}

proc sram_clock_aim {} {
    set times {}
    dict for {pin scenes} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        lappend times [sta::time_sta_ui [dict get $scenes slow]]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $::clock_sram_advance - $::sram_route_advance}]
}

# The flow repairs hold at the banks' inputs with 15 ps more uncertainty than sign-off up to this
# stage, and with the SRAMs at the tree stage's aim on these parasitics its hold repair put over a
# thousand buffers at their inputs (runs/sram_clock_1.rst). The aim here is 12 ps further ahead,
# which keeps the SRAMs within about 80 ps of the latest register.
set sram_route_advance 12.0

set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $clock_trunk_macros} {
        lappend sram_pins [$inst findITerm $clock_macro_pin]
    }
}

proc sram_report {label} {
    global sram_pins clock_macro_pin
    sta::worst_slack_cmd max
    set aim [sram_clock_aim]
    set short {}
    set report {}
    foreach pin $sram_pins {
        set name [[$pin getInst] getName]
        set arrival [sram_arrival_ps [sta::find_pin $name/$clock_macro_pin]]
        lappend report [format "%s %.1f" $name $arrival]
        lappend short [list $pin [expr {$aim - $arrival}]]
    }
    puts "sram $label: aim [format %.1f $aim] ps, [join $report {, }]"
    return $short
}

# A delay buffer adds about 21.5 ps at SS here, so a pass of insertions mostly reaches the aim, and
# the whole design is then routed globally again. estimate_parasitics leaves the estimator watching
# the database, and nets edited while it watches stop the next repair with EST-0104 (insert_buffer
# stopped on signal 8 here), so each pass first runs the stage's electrical repair, which ends that
# watch, and edits the database after it.
set buffer_ps 21.5
set short [sram_report "pass 0"]
for {set pass 1} {$pass <= $clock_sram_route_rounds} {incr pass} {
    set late {}
    foreach entry $short {
        if {[lindex $entry 1] > $clock_sram_tolerance} {
            lappend late $entry
        }
    }
    if {![llength $late]} {
        break
    }
    repair_data_nets $slew_margin
    set inserted 0
    foreach entry $late {
        lassign $entry pin gap
        set driver [[[$pin getNet] getFirstOutput] getInst]
        set input [$driver findITerm A]
        set master [[ord::get_db] findMaster [lindex $clock_delay_buffers 0]]
        set count [expr {max(1, int(round($gap / $buffer_ps)))}]
        for {set index 0} {$index < $count} {incr index} {
            set delay [odb::dbInst_create $block $master clock_sram_delay_${pass}_[lsearch $sram_pins $pin]_$index]
            $delay setLocation {*}[$driver getLocation]
            $delay setPlacementStatus PLACED
            set delayed [odb::dbNet_create $block [$delay getName]_clk]
            $delayed setSigType CLOCK
            set upstream [$input getNet]
            $input disconnect
            [$delay findITerm A] connect $upstream
            [$delay findITerm Y] connect $delayed
            $input connect $delayed
            incr inserted
        }
    }
    legalize_route sram_clock
    global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_2_grt_congestion.rpt -verbose
    estimate_parasitics -global_routing
    set short [sram_report "pass $pass, $inserted delay buffers"]
}
