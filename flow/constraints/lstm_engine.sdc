source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clk
set period [dict get {func 833 shift 10000 flow 833 views 833} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so they get twice the cell derate
set srams [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# test mode
if {$mode eq "func"} {
    # scan_en is held low in functional mode, so scan muxes pass D and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "flow"} {
    # The flow leaves scan_en free, as mode shift does, so that shift paths and scan_en get hold
    # repair. Its setup is waived here because mode shift times it, against the 10 ns test clock.
    set_false_path -setup -from [get_ports scan_en]

    # Setup into the scan flip-flops' SI is waived up to the detailed route. Timed there, the
    # scan_in ports showed misses of up to 121 ps that the routed top does not have
    # (runs/engine_cts_6.rst). Sign-off's func mode still times setup at SI at 833 ps, although
    # scan_en is held low: the routed top of runs/signoff_4.rst missed it by 6.7 ps from scan_in[12],
    # so the routed stages (the ECO round and the final report) keep these checks.
    set routed_stage [expr {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) in {5_4_eco 5_4_eco_swaps 6_final}}]
    set scan_inputs [get_pins -quiet -hierarchical -filter "lib_pin_name == SI"]
    if {[llength $scan_inputs] && !$routed_stage} {
        set_false_path -setup -to $scan_inputs
    }

    # Hold into the state banks and into the embedding input's registers fell by up to 17 ps from
    # global route to the extracted routed top (runs/engine_route_3.rst: +1.4 to -16.0 ps at FF, on
    # the bank feeders into the banks' write data and from the emb_* ports), so the flow repairs
    # those checks with 15 ps more hold uncertainty at their clock pins. A 20 ps margin on every
    # hold check took 19,260 buffers at the tree stage, most on the scan inputs, and left -66.8 ps;
    # 20 ps more at all ten SRAMs took 13,248 and overfilled the weight-read fence
    # (runs/engine_cts_7.rst). Sign-off's modes keep the 8 ps above. The routed stages (the ECO round
    # and the final report) time extracted wires, where that loss has already happened, so they keep
    # the 8 ps too: with the 15 ps more, the ECO round of runs/engine_route_4.rst repaired 890
    # endpoints where sign-off missed 11.
    if {!$routed_stage} {
        set banks [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"]
        set_clock_uncertainty -hold 23 [get_pins -quiet -of_objects $banks -filter "lib_pin_name == clk"]
        set_clock_uncertainty -hold 23 [get_pins -quiet -of_objects [get_cells -quiet u_embed_input/*] -filter "is_clock"]
    }

    # The bank feeders' selects (up to 132 pins a net) and the operand broadcast were repaired for
    # slew alone, as long buffered wires that missed the limit again after routing. A fanout limit
    # in the flow makes every electrical repair build them buffer trees. Global placement goes
    # without it: its timing-driven rebuffering stopped the stage twice with it (RSZ-2008, 'wire
    # step options empty', at a long-wire buffer; runs/engine_cts_7.rst), and the detailed
    # placement stage repairs fanout first thing.
    if {![info exists ::env(FLOW_STAGE)] || $::env(FLOW_STAGE) ne "4_global"} {
        set_max_fanout 24 [current_design]
    }
}

# Mode shift leaves scan_en free, so that it is timed from its port to every SE and clock-gate test
# pin at SS and FF against the 10 ns test clock, within the port's 3 ns input budget below. The
# chains and the capture paths are timed there too.

# drivers and loads
# the abstract views are written without a driving cell, because write_timing_model adds it to every arc
if {$mode ne "views"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

proc port_budget {outside ports budget} {
    set inputs {}
    set outputs {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

set shift [expr {$mode eq "shift"}]

# weight stream, south edge
port_budget $outside [get_ports wgt_*] [expr {$shift ? 3000 : 415}]

# embedding and configuration stream, west edge
port_budget $outside [get_ports emb_*] [expr {$shift ? 3000 : 335}]

# output stream, east edge
port_budget $outside [get_ports out_*] [expr {$shift ? 3000 : 375}]

# reset and scan, south-west corner and west edge
set others {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {![regexp {^(wgt|emb|out)_} [get_name $port]]} {
        lappend others $port
    }
}
port_budget $outside $others [expr {$shift ? 3000 : 415}]
