source scripts/flat_session.tcl

set paths_file [file rootname $::env(MEASURE_REPORT)]_paths.rpt
close [open $paths_file w]

proc append_line {text} {
    set file [open $::paths_file a]
    puts $file $text
    close $file
}

append_line "corner $corner"
append_line "time_unit [sta::unit_scale time]"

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

result [expr {$timed > 0}] ports_$corner "$timed reports in $paths_file"
finish handoff_ports_$corner "ports of $top at $corner$caveat"
