# Figures at the ports of the linked design, in ps, counted from the clk pin and from each input
# pin as handoff_compare.tcl counts them: setup and hold constraints at the inputs and
# clock-to-output delays at the outputs. They are taken from slacks and arrivals after the inputs
# are launched by an ideal clk edge, so that neither clock uncertainty nor reconvergence pessimism
# enters them.

proc figures_launch_ideal {clock} {
    if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
        error "figures_launch_ideal: time unit [sta::unit_scale time] s, not 1 ps"
    }
    set inputs [all_inputs -no_clocks]
    unset_input_delay $inputs
    set_input_delay 0 -clock $clock $inputs
    set_clock_uncertainty -setup 0 [get_clocks $clock]
    set_clock_uncertainty -hold 0 [get_clocks $clock]
}

# arrivals and slacks are found on demand, so they are brought up to date first
proc figures_update {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
}

proc figures_ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc figures_arrival {vertex rf side} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
    if {$path eq "" || $path eq "NULL"} {
        return ""
    }
    set arrival [$path arrival]
    if {abs($arrival) > 1e-6} {
        return ""
    }
    return [figures_ps $arrival]
}

# The driving cell's delay is carried on the wire from the port to its loads, so a port's own
# arrival stays at the input delay. Its earliest load stands for it, as the first line of a path
# report does, because the ports are buffered at the edge and that wire is short. Pick max takes
# the latest load instead.
proc figures_port_time {port rf side {pick min}} {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set times {}
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        foreach load [lindex [[$edge to_pin] vertices] 0] {
            set time [figures_arrival $load $rf $side]
            if {$time ne ""} {
                lappend times $time
            }
        }
    }
    $edges finish
    if {![llength $times]} {
        return ""
    }
    return [tcl::mathfunc::$pick {*}$times]
}

# in ps, the user unit; a port without a check has an infinite slack
proc figures_slack {port property} {
    set slack [get_property $port $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return ""
    }
    return $slack
}

# {port {setup {rise ps fall ps} hold {rise ps fall ps}}}, for the inputs that reach a check
proc figures_inputs {clock} {
    figures_update
    set period [get_property [get_clocks $clock] period]
    set clock_port [get_ports $clock]
    set clock_early [figures_port_time $clock_port rise min]
    set clock_late [figures_port_time $clock_port rise max]
    if {$clock_early eq "" || $clock_late eq ""} {
        error "figures_inputs: no arrival at the loads of $clock"
    }
    set found {}
    foreach port [all_inputs -no_clocks] {
        foreach rf {rise fall} {
            set slack [figures_slack $port slack_max_$rf]
            set time [figures_port_time $port $rf max]
            if {$slack ne "" && $time ne ""} {
                dict set found [get_full_name $port] setup $rf [expr {$period - $slack - $time + $clock_early}]
            }
            set slack [figures_slack $port slack_min_$rf]
            set time [figures_port_time $port $rf min]
            if {$slack ne "" && $time ne ""} {
                dict set found [get_full_name $port] hold $rf [expr {$time - $slack - $clock_late}]
            }
        }
    }
    return $found
}

# {port {max {rise ps fall ps} min {rise ps fall ps}}}: latest and earliest clock-to-output delay
# The earliest delay is counted from the latest load of the clock port, because a path may start
# on a load that the wire reaches later than the earliest (0.07 ps at SS from clock_delay_0 to
# clock_trunk_0 in release 1.0.1), and the figure must not come out late.
proc figures_outputs {clock} {
    figures_update
    set clock_port [get_ports $clock]
    set found {}
    foreach side {max min} {
        set clock_time [figures_port_time $clock_port rise $side [dict get {max min min max} $side]]
        foreach port [all_outputs] {
            set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
            foreach rf {rise fall} {
                set time [figures_arrival $vertex $rf $side]
                if {$time ne ""} {
                    dict set found [get_full_name $port] $side $rf [expr {$time - $clock_time}]
                }
            }
        }
    }
    return $found
}

# {min {rise {ps sink} fall {ps sink}} max {...}}: earliest and latest arrival of each clk edge
# at the register clock pins, from the clk pin
proc figures_clock_tree {clock} {
    figures_update
    set clock_port [get_ports $clock]
    foreach rf {rise fall} {
        foreach side {min max} {
            set start($rf,$side) [figures_port_time $clock_port $rf $side]
        }
    }
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach rf {rise fall} {
            foreach side {min max} {
                set time [figures_arrival $vertex $rf $side]
                if {$time eq ""} {
                    continue
                }
                set time [expr {$time - $start($rf,$side)}]
                if {![dict exists $found $side $rf]
                    || ($side eq "min" && $time < [lindex [dict get $found $side $rf] 0])
                    || ($side eq "max" && $time > [lindex [dict get $found $side $rf] 0])} {
                    dict set found $side $rf [list $time [get_full_name $pin]]
                }
            }
        }
    }
    return $found
}

proc figures_interpolate {indices values x} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $indices] - 1}]
    for {set i 0} {$i < $last - 1 && $x > [lindex $indices $i+1]} {incr i} {}
    lassign [lrange $indices $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# loads of the form's clock-to-output tables, in fF, from the smallest
proc figures_form_loads {form} {
    set in [open $form]
    set type ""
    set table ""
    set loads {}
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;$} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{$} $line -> table]} {
        } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}
                  && [regexp {^\s*index_1\("([^"]*)"\);$} $line -> values]} {
            lappend loads {*}[split [string map {" " ""} $values] ,]
        }
    }
    close $in
    if {![llength $loads]} {
        error "figures_form_loads: $form has no clock-to-output table"
    }
    return [lsort -real -unique $loads]
}

proc figures_load_key {load} {
    return [format %.5f $load]
}

# The form that write_timing_model wrote, with each setup, hold and clock-tree value set to its
# figure, and each clock-to-output value to the figure of the side (max for the latest, min for the
# earliest) timed at that load. The outputs are {load {port {max {rise ps fall ps} ...}}}, keyed by
# figures_load_key. A value without a figure, or a figure without its value, stops it.
proc figures_write_liberty {form path inputs outputs tree {side max}} {
    set in [open $form]
    set out [open $path.new w]
    set pin ""
    set type ""
    set table ""
    set loads {}
    set used 0
    set number 0
    while {[gets $in line] >= 0} {
        incr number
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{$} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;$} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{$} $line -> table]} {
            set loads {}
        } elseif {[regexp {^\s*index_1\("([^"]*)"\);$} $line -> values]} {
            set loads [split [string map {" " ""} $values] ,]
        } elseif {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent values]} {
            set edge [dict get {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall
                                rise_transition - fall_transition -} $table]
            set figures {}
            switch -- $type {
                setup_rising - hold_rising {
                    set check [dict get {setup_rising setup hold_rising hold} $type]
                    if {![dict exists $inputs $pin $check $edge]} {
                        error "$form line $number: no $check figure for $pin $edge"
                    }
                    set figures [list [dict get $inputs $pin $check $edge]]
                }
                rising_edge {
                    if {$edge ne "-"} {
                        if {![llength $loads]} {
                            error "$form line $number: clock-to-output table of $pin without a load index"
                        }
                        foreach load $loads {
                            set key [figures_load_key $load]
                            if {![dict exists $outputs $key $pin $side $edge]} {
                                error "$form line $number: no $side clock-to-output figure for $pin $edge at $load fF"
                            }
                            lappend figures [dict get $outputs $key $pin $side $edge]
                        }
                    }
                }
                min_clock_tree_path - max_clock_tree_path {
                    set tree_side [string range $type 0 2]
                    if {![dict exists $tree $tree_side $edge]} {
                        error "$form line $number: no $tree_side clock-tree figure for $edge"
                    }
                    set figures [list [lindex [dict get $tree $tree_side $edge] 0]]
                }
                default {
                    error "$form line $number: values of a $type arc"
                }
            }
            if {[llength $figures]} {
                set line "${indent}values(\"[join [lmap figure $figures {format %.5f $figure}] ,]\");"
                incr used
            }
        }
        puts $out $line
    }
    close $in
    close $out

    # every figure must have found its arc, and every output edge its table
    set expected 0
    dict for {side edges} $tree {
        incr expected [dict size $edges]
    }
    dict for {port checks} $inputs {
        dict for {check edges} $checks {
            incr expected [dict size $edges]
        }
    }
    set edges {}
    dict for {key ports} $outputs {
        dict for {port sides} $ports {
            foreach edge [dict keys [dict get $sides $side]] {
                dict set edges "$port $edge" 1
            }
        }
    }
    incr expected [dict size $edges]
    if {$used != $expected} {
        file delete $path.new
        error "figures_write_liberty: $used values set, $expected figures"
    }
    file rename -force $path.new $path
    return $used
}
