set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# liberty
# The timing model writer puts one statement on a line. Any other line stops the comparison,
# because a figure read from a line that is half understood is worse than none.
proc read_liberty_pins {path} {
    set pins {}
    set stack {}
    set units {}
    set number 0
    set pending ""
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        incr number
        if {[string index [string trimright $line] end] eq "\\"} {
            append pending [string range [string trimright $line] 0 end-1]
            continue
        }
        set line [string trim "$pending$line"]
        set pending ""
        if {$line eq "" || [regexp {^/\*.*\*/$} $line]} {
            continue
        }
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> kind name]} {
            if {[lindex $stack end 0] eq "timing"} {
                dict set timing table,$kind,template $name
            }
            lappend stack [list $kind $name]
            if {$kind eq "timing"} {
                set timing [dict create]
            }
            continue
        }
        if {$line eq "\}"} {
            if {![llength $stack]} {
                close $channel
                error "$path line $number: unbalanced brace"
            }
            lassign [lindex $stack end] kind name
            if {$kind eq "timing"} {
                set pin [lindex [lindex $stack end-1] 1]
                dict lappend pins $pin $timing
            } elseif {$kind eq "pin" && ![dict exists $pins $name]} {
                dict set pins $name {}
            }
            set stack [lrange $stack 0 end-1]
            continue
        }
        if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> key value]} {
            if {[lindex $stack end 0] eq "timing"} {
                dict set timing $key $value
            } elseif {[lindex $stack end 0] eq "lu_table_template"} {
                dict set units template,[lindex $stack end 1],$key $value
            } elseif {$key in {time_unit}} {
                dict set units $key $value
            } elseif {$key in {direction clock} && [lindex $stack end 0] eq "pin"} {
                dict set units $key,[lindex $stack end 1] $value
            }
            continue
        }
        if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
            set table [lindex $stack end]
            if {[lindex $stack end-1 0] eq "timing"} {
                dict set timing table,[lindex $table 0],$key [split [string map {\" "" " " ""} $value] ,]
            } elseif {[lindex $stack end 0] eq "lu_table_template"} {
                dict set units template,[lindex $table 1],$key $value
            } elseif {$key eq "capacitive_load_unit"} {
                dict set units $key [string map {" " ""} $value]
            }
            continue
        }
        close $channel
        error "$path line $number: cannot parse '$line'"
    }
    close $channel
    if {[llength $stack]} {
        error "$path: ends inside [lindex $stack end 0] [lindex $stack end 1]"
    }
    return [list $pins $units]
}

proc interpolate {indices values load} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $indices] - 1}]
    for {set i 0} {$i < $last - 1 && $load > [lindex $indices $i+1]} {incr i} {}
    set x0 [lindex $indices $i]
    set x1 [lindex $indices $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The Liberty figure of one bit: its largest setup or hold constraint or its latest clock-to-output
# delay at the load, and for output_min its earliest clock-to-output delay, which a parent's hold
# check reads from the early file's tables. A clock-to-output table must be indexed by the output
# load alone, because a second index (the slew at clk) would need the flat session's slew to look up.
proc liberty_figure {pins units bit check edge load} {
    set edge [dict get {rise rising fall falling} $edge]
    set type [dict get [dict create setup setup_$edge hold hold_$edge output ${edge}_edge output_min ${edge}_edge] $check]
    if {![dict exists $pins $bit]} {
        return ""
    }
    set worst ""
    foreach timing [dict get $pins $bit] {
        if {![dict exists $timing timing_type] || [dict get $timing timing_type] ne $type} {
            continue
        }
        if {$check in {output output_min}} {
            set tables {cell_rise cell_fall}
        } else {
            set tables {rise_constraint fall_constraint}
        }
        foreach table $tables {
            if {![dict exists $timing table,$table,values]} {
                continue
            }
            set values [dict get $timing table,$table,values]
            if {[llength $values] > 1 && $check in {output output_min}} {
                set template ""
                if {[dict exists $timing table,$table,template]} {
                    set template [dict get $timing table,$table,template]
                }
                set variable ""
                if {[dict exists $units template,$template,variable_1]} {
                    set variable [dict get $units template,$template,variable_1]
                }
                if {$variable ne "total_output_net_capacitance" || [dict exists $units template,$template,variable_2]
                    || [dict exists $timing table,$table,index_2]} {
                    error "$bit $type $table: template '$template' is not indexed by output load alone"
                }
            }
            set indices {}
            if {[dict exists $timing table,$table,index_1]} {
                set indices [dict get $timing table,$table,index_1]
            }
            if {[llength $values] > 1 && [llength $indices] != [llength $values]} {
                error "$bit $type $table: [llength $values] values on [llength $indices] loads"
            }
            set value [interpolate $indices $values $load]
            if {$worst eq "" || ($check eq "output_min" ? $value < $worst : $value > $worst)} {
                set worst $value
            }
        }
    }
    return $worst
}

# flat paths
# Every line of a report_checks path is recognised, or the report is rejected. The clock is
# expanded, so that the delay of the driving cell on clk, which the flow's SDC sets and the
# Liberty leaves out, can be taken off: figures count from the clk pin, as in the Liberty. The
# report's clock_reference line of each check gives the pin's time after the edge, as the
# Liberty's figures take it (scripts/handoff_ports.tcl). A path's own 'clk (in)' line is not used
# for it, since it includes the wire from the pin to that path's first clock load.
proc path_figure {lines check reference} {
    set start ""
    set end ""
    set section data
    foreach side {data required} {
        set edge($side) ""
        set clock_pin($side) ""
        set last_pin($side) ""
    }
    set external ""
    set port_time ""
    set arrival ""
    set margin ""
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Delay\s+Time\s+Description$} $line]
            || [regexp {^(Path Group|Path Type):} $line] || [regexp {^\(.*\)$} $line]} {
            continue
        }
        if {[regexp {^Startpoint: (\S+)} $line -> start] || [regexp {^Endpoint: (\S+)} $line -> end]
            || [regexp {^-?[0-9.]+\s+(slack \((MET|VIOLATED)\)|data required time)$} $line]} {
            continue
        }
        if {[regexp {^(-?[0-9.]+)\s+data arrival time$} $line -> time]} {
            if {$section eq "data"} {
                set arrival $time
                set section required
            }
            continue
        }
        if {![regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(.+)$} $line -> increment time description]
            && ![regexp {^(-?[0-9.]+)\s+(?:[v^]\s+)?(.+)$} $line -> time description]} {
            error "cannot parse '$line'"
        }
        switch -regexp -matchvar match -- $description {
            {^clock \S+ \((rise|fall) edge\)$} {
                set edge($section) [list [lindex $match 1] $time]
            }
            {^input external delay$} {
                set external $time
            }
            {^(library|clock gating) (setup|hold) time$} {
                set margin [expr {[lindex $match 2] eq "setup" ? -$increment : $increment}]
            }
            {^(clock source latency|output external delay|clock uncertainty|clock reconvergence pessimism)$} {}
            {^\S+ \((in|out|[A-Za-z0-9_]+)\)$} {
                if {$clock_pin($section) eq "" && [lindex $match 1] eq "in"} {
                    set clock_pin($section) $time
                } elseif {$external ne "" && $port_time eq "" && $section eq "data"} {
                    set port_time $time
                }
                set last_pin($section) $time
            }
            default {
                error "cannot parse '$line'"
            }
        }
    }
    if {$arrival eq "" || $edge(data) eq "" || $clock_pin(data) eq ""} {
        error "path from $start has no data arrival or no expanded launch clock"
    }
    # The reference is the earliest clk load (the latest for output_min), so no path's own clk
    # load may come before it (after it, for output_min): that would be a reference of another
    # side or another session.
    set section [expr {$check in {output output_min} ? "data" : "required"}]
    if {$clock_pin($section) ne "" && $edge($section) ne ""} {
        set own [expr {$clock_pin($section) - [lindex $edge($section) 1]}]
        if {$check eq "output_min" ? $own > $reference + 0.001 : $own < $reference - 0.001} {
            error "path from $start: its clk load at [format %.3f $own] lies beyond the $check reference $reference"
        }
    }
    if {$check in {output output_min}} {
        return [list [expr {$arrival - [lindex $edge(data) 1] - $reference}] [lindex $edge(data) 0] $end]
    }
    if {$port_time eq "" || $margin eq "" || $edge(required) eq "" || $clock_pin(required) eq ""} {
        error "path from $start lacks an input delay, a check or an expanded capture clock"
    }
    set data [expr {$arrival - $port_time}]
    set capture [expr {$last_pin(required) - [lindex $edge(required) 1] - $reference}]
    if {$check eq "setup"} {
        return [list [expr {$data - $capture + $margin}] [lindex $edge(required) 0] $start]
    }
    return [list [expr {$capture + $margin - $data}] [lindex $edge(required) 0] $start]
}

# {group {direction check load constant {figure edge bit}}}
proc read_paths {path corner} {
    set channel [open $path]
    set text [read $channel]
    close $channel

    if {![regexp -line {^corner (\S+)$} $text -> found] || $found ne $corner} {
        error "$path is not a report at $corner"
    }
    if {![regexp -line {^time_unit (\S+)$} $text -> unit] || abs($unit - 1e-12) > 1e-15} {
        error "$path is not in picoseconds"
    }
    # the clk pin's time for each check, as lines 3 to 6
    set references {}
    foreach line [lrange [split $text \n] 2 5] {
        if {![regexp {^clock_reference (setup|hold|output|output_min) (-?[0-9.]+)$} $line -> check time]} {
            error "$path: '$line' where a clock_reference line belongs"
        }
        dict set references $check $time
    }
    foreach check {setup hold output output_min} {
        if {![dict exists $references $check]} {
            error "$path has no clock_reference for $check"
        }
    }

    set groups {}
    set current ""
    set lines {}
    foreach line [concat [lrange [split $text \n] 6 end] [list "group end"]] {
        if {![string match "group *" $line]} {
            if {$current eq ""} {
                if {[string trim $line] ne ""} {
                    error "$path: '$line' before the first group"
                }
                continue
            }
            lappend lines $line
            continue
        }
        if {$current ne ""} {
            lassign $current group direction side load
            if {$direction eq "output"} {
                set check [expr {$side eq "max" ? "output" : "output_min"}]
            } else {
                set check [expr {$side eq "max" ? "setup" : "hold"}]
            }
            if {$side eq "constant"} {
                dict set groups $group constant [list constant $load]
            } else {
                set worst ""
                set path_lines {}
                foreach entry [concat $lines [list Startpoint:]] {
                    set trimmed [string trim $entry]
                    if {[string match "Startpoint:*" $trimmed]} {
                        if {[llength $path_lines]} {
                            set figure [path_figure $path_lines $check [dict get $references $check]]
                            if {$worst eq "" || ($check eq "output_min" ? [lindex $figure 0] < [lindex $worst 0]
                                                 : [lindex $figure 0] > [lindex $worst 0])} {
                                set worst $figure
                            }
                        }
                        set path_lines [list $entry]
                    } elseif {[llength $path_lines]} {
                        lappend path_lines $entry
                    } elseif {$trimmed ni {"" "No paths found."}} {
                        error "$path: '$trimmed' outside a path"
                    }
                }
                dict set groups $group $check [list paths $load $worst]
            }
        }
        if {$line eq "group end"} {
            break
        }
        if {[regexp {^group (\S+) (input) (max|min|constant) ?(\S*)$} $line -> group direction side load]} {
        } elseif {[regexp {^group (\S+) (output) (max|min) load_fF (\S+)$} $line -> group direction side load]} {
        } else {
            error "$path: cannot parse '$line'"
        }
        set current [list $group $direction $side $load]
        set lines {}
    }
    return $groups
}

# comparison
# A Liberty is the late file unless -early comes before it. The late file is compared for setup,
# hold and the latest clock-to-output delay, the early file for hold and the earliest.
set sets {}
while {[llength $argv]} {
    set role late
    if {[lindex $argv 0] eq "-early"} {
        set role early
        set argv [lrange $argv 1 end]
    }
    if {[llength $argv] < 3} {
        set sets {}
        break
    }
    lappend sets $role {*}[lrange $argv 0 2]
    set argv [lrange $argv 3 end]
}
if {![llength $sets]} {
    puts "usage: tclsh scripts/handoff_compare.tcl \[-early\] CORNER LIBERTY PATHS ..."
    exit 2
}
set role_checks {late {setup hold output} early {hold output_min}}
set role_names {late Liberty early "early Liberty"}

# Optimism is the flat figure less the Liberty's, or the other way round for output_min, rounded to
# the 0.1 ps that the table prints.
set rows {}
set nearest {}
set compared 0
set compared_by {late 0 early 0}
set optimistic 0
foreach {role corner liberty paths} $sets {
    set missing 0
    foreach file [list $liberty $paths] {
        if {![file exists $file]} {
            fail "inputs: $file is missing"
            incr missing
        }
    }
    if {$missing} {
        continue
    }
    if {[catch {read_liberty_pins $liberty} result]} {
        fail "liberty $corner: $result"
        continue
    }
    lassign $result pins units
    if {[dict get $units time_unit] ne "1ps" || [dict get $units capacitive_load_unit] ne "1,fF"} {
        fail "liberty $corner: units [dict get $units time_unit] and [dict get $units capacitive_load_unit], not 1ps and 1,fF"
        continue
    }
    if {[catch {read_paths $paths $corner} groups]} {
        fail "paths $corner: $groups"
        continue
    }

    # The session's output load labels every row of its report, inputs included. A report without
# outputs fails below on every output group of the Liberty.
    set session_load ""
    dict for {group checks} $groups {
        if {[dict exists $checks output]} {
            set found [lindex [dict get $checks output] 1]
            if {$session_load eq "" || $found > $session_load} {
                set session_load $found
            }
        }
    }
    if {$session_load ne ""} {
        set session_load [format %.2f $session_load]
    }

    # every Liberty port in the flat report, and the other way round
    # The timing model lists the database's supply ports as inputs without arcs.
    set supplies {VDD VSS}
    set liberty_groups {}
    dict for {pin timings} $pins {
        set group [regsub {\[[0-9]+\]$} $pin {}]
        if {[dict exists $units clock,$pin] || ($pin in $supplies && ![llength $timings])} {
            continue
        }
        if {[dict exists $units direction,$pin] && [dict get $units direction,$pin] ne "internal"} {
            dict set liberty_groups $group 1
        }
    }
    foreach group [dict keys $liberty_groups] {
        if {![dict exists $groups $group]} {
            fail "$corner $group: in the [dict get $role_names $role], not in the flat report"
        }
    }

    dict for {group checks} $groups {
        if {![dict exists $liberty_groups $group]} {
            fail "$corner $group: in the flat report, not in the [dict get $role_names $role]"
            continue
        }
        dict for {check entry} $checks {
            lassign $entry kind load worst
            if {$kind eq "constant"} {
                if {$role eq "late"} {
                    lappend rows [list $group "all" "" $corner $session_load "" "" "" "" "held at $load in func mode, not compared"]
                }
                continue
            }
            if {$check ni [dict get $role_checks $role]} {
                continue
            }
            if {$worst eq ""} {
                fail "$corner $group $check: no flat path"
                continue
            }
            lassign $worst flat edge bit
            set place ""
            if {$check in {output output_min}} {
                set place " at [format %.2f $load] fF"
            } else {
                set load 0.0
            }
            if {[catch {liberty_figure $pins $units $bit $check $edge $load} model]} {
                fail "liberty $corner: $model"
                continue
            }
            if {$model eq ""} {
                fail "$corner $group $check: no ${edge} arc on $bit in the [dict get $role_names $role]"
                continue
            }
            set optimism [format %.1f [expr {$check eq "output_min" ? $model - $flat : $flat - $model}]]
            incr compared
            dict incr compared_by $role
            set flag ""
            if {$optimism > 0.0} {
                set flag "optimistic"
                incr optimistic
                fail "$corner $group $check: the [dict get $role_names $role] is optimistic by $optimism ps on $bit$place"
            }
            lappend rows [list $group $check $role $corner $session_load [format %.1f $model] [format %.1f $flat] \
                [format %+.1f $optimism] $bit $flag]

            # most optimistic, by corner, load, check and file
            set key [list $corner $session_load $check $role]
            if {![dict exists $nearest $key] || $optimism > [lindex [dict get $nearest $key] 0]} {
                dict set nearest $key [list $optimism $bit]
            }
        }
    }
}

set format "%-12s %-10s %-5s %-6s %6s %9s %9s %9s  %-14s %s"
puts [format $format "port group" check file corner load "Liberty" flat optimism bit ""]
foreach row $rows {
    puts [format $format {*}$row]
}
puts "figures in ps at the worst flat bit, load in fF; optimism is how far the Liberty is the less pessimistic"
puts ""
set format "%-6s %6s %-10s %-5s %9s  %s"
puts [format $format corner load check file optimism "most optimistic bit"]
foreach key [lsort -index 0 [lsort -index 1 -real [dict keys $nearest]]] {
    puts [format $format {*}$key {*}[dict get $nearest $key]]
}
puts ""
set summary "$compared figures compared ([dict get $compared_by late] of late files, [dict get $compared_by early] of early files),\
    $optimistic optimistic"
if {$failures || !$compared} {
    puts "FAIL handoff_compare: $summary, $failures faults"
    exit 1
}
puts "PASS handoff_compare: $summary"
