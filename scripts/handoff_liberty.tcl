source [file join [file dirname [info script]] port_figures.tcl]

# -early writes the file that a parent reads with read_liberty -min, and no spread
set early [expr {[lindex $argv 0] eq "-early"}]
if {$early} {
    set argv [linsert [lrange $argv 1 end] 3 ""]
}
if {[llength $argv] < 5} {
    puts "usage: tclsh scripts/handoff_liberty.tcl FORM FIGURES LIBERTY SPREAD LOAD_FIGURES ..."
    puts "       tclsh scripts/handoff_liberty.tcl -early FORM FIGURES LIBERTY LOAD_FIGURES ..."
    exit 2
}
lassign $argv form figures_path liberty spread_path
set load_paths [lrange $argv 4 end]

proc read_figures {path} {
    set file [open $path]
    set figures [read $file]
    close $file
    if {[catch {dict size $figures}] || ![dict exists $figures load] || ![dict exists $figures outputs]} {
        error "$path: no load and outputs"
    }
    return $figures
}

# early Liberty
# The same cell as the late file, read by a parent's early analysis: the same arcs, setup, hold and
# clock-tree values, and the earliest clock-to-output delay at each load of the index. A parent
# reads the earliest delay at 10 fF on the straight line between two index loads as well, and where
# that line passes above the figure timed there, the two loads are lowered together until it meets
# the figure. The library gets a name of its own, so that it can be read beside the late file.
proc early_write {form liberty figures outputs form_loads} {
    set budget [dict get $figures load]
    set below ""
    set above ""
    foreach key [lsort -real $form_loads] {
        if {$key <= $budget} {
            set below $key
        } elseif {$above eq ""} {
            set above $key
        }
    }
    if {$below eq "" || $above eq ""} {
        error "$form: no index loads on both sides of $budget fF"
    }

    # earliest never after latest
    dict for {key ports} $outputs {
        dict for {port sides} $ports {
            foreach edge {rise fall} {
                if {![dict exists $sides min $edge] || ![dict exists $sides max $edge]} {
                    error "$port $edge at $key fF: no latest or no earliest delay"
                }
                if {[dict get $sides min $edge] > [dict get $sides max $edge]} {
                    error "$port $edge at $key fF: earliest delay after the latest"
                }
            }
        }
    }

    set lowered 0
    set widest 0.0
    dict for {port sides} [dict get $figures outputs] {
        foreach edge {rise fall} {
            if {![dict exists $sides min $edge]} {
                error "figures at $budget fF: no earliest $edge delay for $port"
            }
            set low [dict get $outputs $below $port min $edge]
            set high [dict get $outputs $above $port min $edge]
            set line [expr {$low + ($high - $low) * ($budget - $below) / ($above - $below)}]
            set excess [expr {$line - [dict get $sides min $edge]}]
            if {$excess > 0.0} {
                dict set outputs $below $port min $edge [expr {$low - $excess}]
                dict set outputs $above $port min $edge [expr {$high - $excess}]
                incr lowered
                set widest [expr {max($widest, $excess)}]
            }
        }
    }
    puts [format "lowered %d output edges at %s and %s fF by up to %.2f ps to meet the earliest figures at %.2f fF" \
        $lowered $below $above $widest $budget]

    set count [figures_write_liberty $form $liberty.named [dict get $figures inputs] $outputs [dict get $figures tree] min]
    set in [open $liberty.named]
    set text [read $in]
    close $in
    file delete $liberty.named
    if {![regsub {^library \((\w+)\) \{} $text "library (\\1_early) \{" text]} {
        error "$form: no library statement on its first line"
    }

    # The outputs and clk get no pin capacitance in the early file. The output tables already hold
    # the wire from the output cell to the pin, which the form's pin capacitance (6.35 fF on
    # wgt_tready at SS) would add to the parent's load again, and a parent's driver on clk must
    # reach the pin no later than on the engine's own network, whose effective load is below the
    # form's lumped figure (2.5 against 3.8 fF at SS).
    set lines {}
    set pin ""
    set output 0
    set cleared 0
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{$} $line -> pin]} {
            set output 0
        } elseif {[regexp {^\s*direction\s*:\s*output\s*;$} $line]} {
            set output 1
        } elseif {($output || $pin eq "clk") && [regexp {^(\s*capacitance\s*:\s*)[0-9.]+;$} $line -> head]} {
            set line "${head}0.0000;"
            incr cleared
        }
        lappend lines $line
    }
    set out [open $liberty.new w]
    puts -nonewline $out [join $lines \n]
    close $out
    file rename -force $liberty.new $liberty
    puts "$liberty: $count values set from the flat figures at [llength $form_loads] loads, earliest clock-to-output delays, $cleared pin capacitances set to 0"
}

# figures at the budgets' load
set figures [read_figures $figures_path]
foreach key {inputs tree} {
    if {![dict exists $figures $key]} {
        error "$figures_path: no $key"
    }
}
# outputs at each load of the form's index, exactly once
set form_loads [lmap load [figures_form_loads $form] {figures_load_key $load}]
set outputs {}
foreach path $load_paths {
    set load_figures [read_figures $path]
    set key [figures_load_key [dict get $load_figures load]]
    if {$key ni $form_loads} {
        error "$path: $key fF is not a load of $form"
    }
    if {[dict exists $outputs $key]} {
        error "$path: a second figure file at $key fF"
    }
    dict set outputs $key [dict get $load_figures outputs]
}
foreach key $form_loads {
    if {![dict exists $outputs $key]} {
        error "$form: no outputs timed at $key fF"
    }
}

if {$early} {
    early_write $form $liberty $figures $outputs $form_loads
    exit
}

# A parent reads a table between two index loads on a straight line, and the delay rises a little
# less than linearly with the load, so the line can pass under the figure timed at the budgets' load.
# The two index loads around it are raised together until the line meets that figure.
set budget [dict get $figures load]
set below ""
set above ""
foreach key [lsort -real $form_loads] {
    if {$key <= $budget} {
        set below $key
    } elseif {$above eq ""} {
        set above $key
    }
}
if {$below eq "" || $above eq ""} {
    error "$form: no index loads on both sides of $budget fF"
}
set raised 0
set widest 0.0
dict for {port sides} [dict get $figures outputs] {
    foreach edge {rise fall} {
        if {![dict exists $sides max $edge]} {
            error "$figures_path: no latest $edge delay for $port"
        }
        set low [dict get $outputs $below $port max $edge]
        set high [dict get $outputs $above $port max $edge]
        set line [expr {$low + ($high - $low) * ($budget - $below) / ($above - $below)}]
        set deficit [expr {[dict get $sides max $edge] - $line}]
        if {$deficit > 0.0} {
            dict set outputs $below $port max $edge [expr {$low + $deficit}]
            dict set outputs $above $port max $edge [expr {$high + $deficit}]
            incr raised
            set widest [expr {max($widest, $deficit)}]
        }
    }
}
puts [format "raised %d output edges at %s and %s fF by up to %.2f ps to meet the figures at %.2f fF" \
    $raised $below $above $widest $budget]
set timed [list [dict get $figures load] [dict get $figures outputs]]
dict for {key ports} $outputs {
    lappend timed $key $ports
}

# The latest delay is what a parent's hold check reads, so it needs the widest gap to the earliest
# delay of each output group over every timed load.
set spread {}
foreach {load ports} $timed {
    dict for {port sides} $ports {
        set group [regsub {\[[0-9]+\]$} $port {}]
        foreach edge {rise fall} {
            if {![dict exists $sides max $edge] || ![dict exists $sides min $edge]} {
                error "$port $edge at $load fF: no latest or no earliest delay"
            }
            set gap [expr {[dict get $sides max $edge] - [dict get $sides min $edge]}]
            if {![dict exists $spread $group] || $gap > [lindex [dict get $spread $group] 0]} {
                dict set spread $group [list $gap $load]
            }
        }
    }
}
set file [open $spread_path w]
dict for {group entry} $spread {
    puts $file [format "%s %.1f" $group [lindex $entry 0]]
}
close $file
dict for {group entry} $spread {
    puts [format "spread %s %.1f ps at %s fF" $group {*}$entry]
}

set count [figures_write_liberty $form $liberty [dict get $figures inputs] $outputs [dict get $figures tree]]
puts "$liberty: $count values set from the flat figures at [llength $form_loads] loads"
