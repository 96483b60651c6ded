source scripts/flat_session.tcl
source scripts/port_figures.tcl

set liberty $::env(HANDOFF_FACTORS_LIBERTY)
set table_file [file rootname $::env(MEASURE_REPORT)].txt
if {![file exists $liberty]} {
    result 0 liberty "$liberty is missing"
    finish handoff_factors_$corner "cannot run without the Liberty"
}
note "liberty $liberty"

# liberty
# {bit {setup ps hold ps output {loads values}}}, worst of the rise and fall tables
set model {}
set channel [open $liberty]
set pin ""
set type ""
set loads {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> values]} {
        set loads [split [string map {" " ""} $values] ,]
    } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
        set values [split [string map {" " ""} $values] ,]
        switch -- $type {
            setup_rising - hold_rising {
                set check [string range $type 0 [expr {[string first _ $type] - 1}]]
                set value [lindex $values 0]
                if {![dict exists $model $pin $check] || $value > [dict get $model $pin $check]} {
                    dict set model $pin $check $value
                }
            }
            rising_edge {
                set tables {}
                if {[dict exists $model $pin tables]} {
                    set tables [dict get $model $pin tables]
                }
                dict set model $pin tables [linsert $tables end [list $loads $values]]
            }
        }
    }
}
close $channel

# The output tables hold delays and slews alike. Delays are the first and third table of an arc.
# The latest of the two stands for the latest delay, the earlier for the earliest, as a parent's
# hold check reads them.
proc model_output {model pin load function} {
    set values {}
    foreach index {0 2} {
        lassign [lindex [dict get $model $pin tables] $index] loads table
        lappend values [figures_interpolate $loads $table $load]
    }
    return [tcl::mathfunc::$function {*}$values]
}

proc group_of {port} {
    return [regsub {\[[0-9]+\]$} $port {}]
}

# {group {check ps}}, the worst bit of each group: the largest constraint, the latest output and
# the earliest output
proc group_figures {inputs outputs} {
    set found {}
    dict for {port checks} $inputs {
        dict for {check edges} $checks {
            set value [tcl::mathfunc::max {*}[dict values $edges]]
            set key [list [group_of $port] $check]
            if {![dict exists $found {*}$key] || $value > [dict get $found {*}$key]} {
                dict set found {*}$key $value
            }
        }
    }
    dict for {port sides} $outputs {
        foreach {side check function} {max output max min output_min min} {
            set value [tcl::mathfunc::$function {*}[dict values [dict get $sides $side]]]
            set key [list [group_of $port] $check]
            if {![dict exists $found {*}$key]
                || ($function eq "max" && $value > [dict get $found {*}$key])
                || ($function eq "min" && $value < [dict get $found {*}$key])} {
                dict set found {*}$key $value
            }
        }
    }
    return $found
}

# Liberty figure of each group, at the flat session's 10 fF on the outputs
set load [expr {[sta::port_ext_pin_cap [lindex [all_outputs] 0] max] * 1e15}]
set liberty_groups {}
dict for {pin entries} $model {
    set group [group_of $pin]
    set figures {}
    foreach check {setup hold} {
        if {[dict exists $entries $check]} {
            dict set figures $check [dict get $entries $check]
        }
    }
    if {[dict exists $entries tables]} {
        dict set figures output [model_output $model $pin $load max]
        dict set figures output_min [model_output $model $pin $load min]
    }
    dict for {check value} $figures {
        if {![dict exists $liberty_groups $group $check]
            || ($check ne "output_min" && $value > [dict get $liberty_groups $group $check])
            || ($check eq "output_min" && $value < [dict get $liberty_groups $group $check])} {
            dict set liberty_groups $group $check $value
        }
    }
}

# flat timing with one part of the flat session taken away after another
figures_launch_ideal clk
set srams [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set strong BUFx24_ASAP7_75t_R
set steps {
    flat "as the comparison times it"
    data_derate "without the derates on data paths"
    clock_derate "without the derates on clock paths"
    input_drive "inputs driven by BUFx24 in place of BUFx2"
    clock_drive "clk driven by BUFx24 in place of BUFx2"
}
set figures {}
foreach {step text} $steps {
    switch -- $step {
        data_derate {
            foreach side {early late} {
                set_timing_derate -$side -data -cell_delay 1.0
                set_timing_derate -$side -data -net_delay 1.0
                set_timing_derate -$side -data -cell_delay 1.0 $srams
            }
        }
        clock_derate {
            unset_timing_derate
        }
        input_drive {
            set_driving_cell -lib_cell $strong -pin Y [all_inputs -no_clocks]
        }
        clock_drive {
            set_driving_cell -lib_cell $strong -pin Y [get_ports clk]
        }
    }
    set start [clock seconds]
    dict set figures $step [group_figures [figures_inputs clk] [figures_outputs clk]]
    note "$step: $text, [expr {[clock seconds] - $start}] s"
}

# table
set channel [open $table_file w]
set format "%-12s %-10s %-6s %8s"
set header [format $format "port group" check corner Liberty]
foreach {step text} $steps {
    append header [format " %12s" $step]
}
puts $channel "flat minus Liberty at each step, ps (for output_min, Liberty minus flat)"
puts $channel $header
set rows 0
foreach group [lsort [dict keys [dict get $figures flat]]] {
    foreach check {setup hold output output_min} {
        if {![dict exists $figures flat $group $check] || ![dict exists $liberty_groups $group $check]} {
            continue
        }
        set lib [dict get $liberty_groups $group $check]
        set line [format $format $group $check $corner [format %.1f $lib]]
        foreach {step text} $steps {
            set flat [dict get $figures $step $group $check]
            set difference [expr {$check eq "output_min" ? $lib - $flat : $flat - $lib}]
            append line [format " %12s" [format %+.1f $difference]]
        }
        puts $channel $line
        incr rows
    }
}
close $channel
result [expr {$rows > 0}] factors_$corner "$rows rows in $table_file"
finish handoff_factors_$corner "parts of the difference at $corner$caveat"
