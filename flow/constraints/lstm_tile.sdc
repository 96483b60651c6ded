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

# test mode
if {$mode eq "func"} {
    # scan_en is held low in functional mode, so scan muxes pass D and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "flow"} {
    # The flow leaves scan_en free, as mode shift does, so that shift paths and scan_en get hold
    # repair. Its setup is waived here because mode shift times it, against the 10 ns test clock.
    set_false_path -setup -from [get_ports scan_en]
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
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# feeder strip to the south edge: feed_, cfg_, rst_n and scan_ inputs
set input_budget [expr {$mode eq "shift" ? 3000 : 400}]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# south edge to the bank feeders: res_ and scan_out outputs
set output_budget [expr {$mode eq "shift" ? 3000 : 500}]
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
