set model $::env(PARENT_MODEL)
set corner $::env(FLOW_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set output $::env(PARENT_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/lstm_engine/settings.tcl
file mkdir [file dirname $output]

# parent netlist
# One engine, every input a parent port, every output bit captured by a register of the parent.
# The registers are clocked from a second port of the same clock, so that the engine's clk pin
# sees the load and driving cell that its Liberty was timed with. That port has no driving cell,
# so the registers are clocked at 0 ps with a sharp edge and their hold slack is large. Only its
# agreement between the two models matters.
set ports {}
set in [open build/lstm_engine/6_final.v]
while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);$} $line -> direction high low name]} {
        lappend ports [list $name $direction $high $low]
    } elseif {[llength $ports] && ![regexp {^\s*$} $line]} {
        break
    }
}
close $in
if {![llength $ports]} {
    error "no ports of lstm_engine in build/lstm_engine/6_final.v"
}

set declarations {"  input capture_clk;"}
set wires {}
set connections {}
set registers {}
set names {capture_clk}
set captured 0
foreach port $ports {
    lassign $port name direction high low
    set range [expr {$high eq "" ? "" : "\[$high:$low\] "}]
    lappend connections "    .$name\($name\)"
    if {$direction eq "input"} {
        lappend names $name
        lappend declarations "  input $range$name;"
        continue
    }
    lappend declarations "  wire $range$name;"
    set bits [list [list $name capture_$name]]
    if {$high ne ""} {
        set bits {}
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend bits [list "$name\[$bit\]" capture_${name}_$bit]
        }
    }
    foreach entry $bits {
        lassign $entry net register
        lappend registers "  DFFHQNx1_ASAP7_75t_R $register (.CLK(capture_clk), .D($net), .QN(capture_q\[$captured\]));"
        lappend wires $net $register
        incr captured
    }
}
lappend names capture_q
lappend declarations "  output \[[expr {$captured - 1}]:0\] capture_q;"
set verilog [file rootname $output].v
set out [open $verilog w]
puts $out "module engine_parent ([join $names {, }]);"
puts $out [join $declarations \n]
puts $out "  lstm_engine u_engine (\n[join $connections ,\n]);"
puts $out [join $registers \n]
puts $out "endmodule"
close $out

# parasitics of the parent
# Each output net carries 10 fF at its register, so that the Liberty tables are read inside their
# index (1.44 fF and up). The nets are given as parasitics rather than set_load, because flat
# timing joins them to the engine's own network at its pin and so keeps the engine's wire from
# the output cell to the pin, which a load outside any network would leave out.
set spef [file rootname $output].spef
set out [open $spef w]
puts $out "*SPEF \"ieee 1481-1999\"\n*DESIGN \"engine_parent\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $out "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $out "*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
foreach {net register} $wires {
    puts $out "*D_NET $net 10\n*CONN\n*I u_engine:$net O\n*I $register:D I"
    puts $out "*CAP\n1 $register:D 10\n*RES\n1 u_engine:$net $register:D 1\n*END\n"
}
close $out

# cells and macros
# The kit ships two RVT SIMPLE files at FF under one library name. The older one is read.
foreach vt $vt_tags {
    set groups {}
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*]] {
        regexp {^asap7sc7p5t_([A-Z]+)_} [file tail $lib] -> group
        if {![dict exists $groups $group]} {
            dict set groups $group $lib
        }
    }
    foreach lib [dict values $groups] {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    if {![string match build/* $lib]} {
        read_liberty $lib
    }
}

# engine
if {$model eq "liberty"} {
    read_liberty $::env(PARENT_LATE)
    read_liberty -min $::env(PARENT_EARLY)
} elseif {$model eq "flat"} {
    read_verilog build/lstm_tile/6_final.v
    read_verilog build/lstm_engine/6_final.v
} else {
    error "PARENT_MODEL must be liberty or flat, not $model"
}
read_verilog $verilog
link_design engine_parent
read_spef $spef
if {$model eq "flat"} {
    read_spef -path u_engine build/lstm_engine/6_final_$role.spef
    foreach instance [get_cells -hierarchical -filter "ref_name == lstm_tile"] {
        read_spef -path [get_full_name $instance] build/lstm_tile/6_final_$role.spef
    }
}

# constraints of the parent
create_clock -name clk -period 833 [get_ports {clk capture_clk}]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_case_analysis 0 [get_ports scan_en]

# The engine's own derates apply inside it when it is timed flat. Its Liberty carries them already,
# so its instance is set back to 1.0, as a parent must do.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$model eq "flat"} {
    set srams [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams
} else {
    foreach type {cell_delay cell_check} {
        set_timing_derate -early 1.0 -$type [get_cells u_engine]
        set_timing_derate -late 1.0 -$type [get_cells u_engine]
    }
}

# hold at the capture registers
set file [open $output w]
puts $file "corner $corner"
puts $file "model $model"
foreach port $ports {
    lassign $port name direction
    if {$direction ne "output"} {
        continue
    }
    set worst ""
    foreach pin [get_pins -quiet "capture_$name/D capture_${name}_*/D"] {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "[get_full_name $pin]: no hold check"
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name $pin]]
        }
    }
    puts $file [format "hold %s %.3f %s" $name {*}$worst]
    report_checks -path_delay min -to [lindex $worst 1] -format full_clock_expanded -fields {cap slew} -digits 3
}
close $file
puts "$model at $corner: hold at [llength [get_pins capture_*/D]] capture registers written to $output"
