# output load
# The SDC times the clock tree while it is read, to choose its reference register, so a load set
# after it would be timed on parasitics already reduced at 10 fF (not at all, below 10 fF). A load
# other than the budgets' is therefore handed to the SDC's own set_load.
set load_text "the SDC's"
if {[info exists ::env(HANDOFF_LOAD)] && $::env(HANDOFF_LOAD) ne ""} {
    set load_text "$::env(HANDOFF_LOAD) fF"
    rename set_load sdc_set_load
    proc set_load {args} {
        sdc_set_load {*}[lreplace $args end-1 end-1 $::env(HANDOFF_LOAD)]
    }
}

source scripts/flat_session.tcl
source scripts/port_figures.tcl

if {$load_text ne "the SDC's"} {
    foreach port [all_outputs] {
        set cap [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
        if {abs($cap - $::env(HANDOFF_LOAD)) > 1e-3} {
            result 0 load "[get_full_name $port] has [format %.4f $cap] fF, not $::env(HANDOFF_LOAD) fF"
            finish handoff_ports_$corner "load not set"
        }
    }
}
note "output load $load_text"

set paths_file [file rootname $::env(MEASURE_REPORT)]_paths.rpt
close [open $paths_file w]

proc append_line {text} {
    set file [open $::paths_file a]
    puts $file $text
    close $file
}

append_line "corner $corner"
append_line "time_unit [sta::unit_scale time]"

# clock reference
# The Liberty's figures count from the clk pin, for which port_figures.tcl takes the earliest
# arrival among the clk port's loads (the latest, for the earliest clock-to-output delays). A
# path's own 'clk (in)' line holds the arrival at its own first load, which includes the wire from
# the pin to that load: on the top of release 1.2 that wire is 3.1 ps longer to wire9680 than to
# clock_trunk_0 at SS. The comparison counts from these references instead, one for each check.
set clock_port [get_ports clk]
foreach {check side pick} {setup min min hold max min output max min output_min min max} {
    set time [figures_port_time $clock_port rise $side $pick]
    if {$time eq ""} {
        result 0 clock_reference "no $side arrival at the loads of clk"
        finish handoff_ports_$corner "no clock reference"
    }
    append_line [format "clock_reference %s %.3f" $check $time]
}

# ports by bus
set groups {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict lappend groups [regsub {\[[0-9]+\]$} [get_full_name $port] {}] $port
}

# An input held by case analysis in this mode has no path, and is listed as a constant instead.
set timed 0
dict for {group ports} $groups {
    set direction [get_property [lindex $ports 0] direction]
    if {$direction eq "input"} {
        set values [lsort -unique [lmap port $ports {sta::pin_sim_logic_value [sta::get_port_pin $port]}]]
        if {$values in {0 1}} {
            append_line "group $group input constant $values"
            continue
        }
        foreach side {max min} {
            append_line "group $group input $side"
            report_checks -from $ports -path_delay $side -format full_clock_expanded -digits 3 >> $paths_file
            incr timed
        }
    } else {
        set load [tcl::mathfunc::max {*}[lmap port $ports {sta::port_ext_pin_cap $port max}]]
        foreach side {max min} {
            append_line "group $group output $side load_fF [format %.4f [expr {$load * 1e15}]]"
            report_checks -to $ports -path_delay $side -format full_clock_expanded -digits 3 >> $paths_file
            incr timed
        }
    }
}

# slew at the clock pin's loads
# The top's Liberty indexes its clock-to-output tables by output load alone, so this slew is noted
# and not looked up.
set clock_loads [get_pins -quiet -of_objects [get_nets -quiet clk] -filter "direction == input"]
if {![llength $clock_loads]} {
    note "clk slew: no loads found on net clk"
}
foreach pin $clock_loads {
    note [format "clk slew at %s: rise %s fall %s" [get_full_name $pin] \
        [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}

# widest gap between the latest and the earliest clock-to-output delay of each output group
set spread {}
dict for {port sides} [figures_outputs clk] {
    set group [regsub {\[[0-9]+\]$} $port {}]
    foreach edge {rise fall} {
        if {![dict exists $sides max $edge] || ![dict exists $sides min $edge]} {
            continue
        }
        set gap [expr {[dict get $sides max $edge] - [dict get $sides min $edge]}]
        if {![dict exists $spread $group] || $gap > [dict get $spread $group]} {
            dict set spread $group $gap
        }
    }
}
set file [open [file rootname $::env(MEASURE_REPORT)]_spread.txt w]
dict for {group gap} $spread {
    puts $file [format "%s %.1f" $group $gap]
}
close $file

result [expr {$timed > 0}] ports_$corner "$timed reports in $paths_file"
finish handoff_ports_$corner "ports of $top at $corner, output load $load_text$caveat"
