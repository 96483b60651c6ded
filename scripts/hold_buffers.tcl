# connectivity only, so no parasitics are read
read_db $::env(CELL_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(HOLD_LIST) w]

proc is_hold {inst} {
    regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]
}

proc is_register {master} {
    regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} [$master getName]
}

proc location {inst} {
    global dbu
    lassign [$inst getLocation] x y
    format "%.2f,%.2f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# the clock gate (or the clock port) behind a clock pin, through buffers and inverters
proc clock_group {iterm} {
    set net [$iterm getNet]
    for {set hops 0} {$hops < 60 && $net ne "NULL"} {incr hops} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return open
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return [$inst getName]
        }
        set next NULL
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                set next [$term getNet]
            }
        }
        set net $next
    }
    return deep
}

# Does the logic cone in front of a net reach an input port before a register? Nets are
# visited once, iteratively, because cones at the top run thousands of cells deep.
set reaches {}
proc reaches_port {start} {
    global reaches
    set seen {}
    set stack [list $start]
    set found 0
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set name [$net getName]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        if {[dict exists $reaches $name]} {
            if {[dict get $reaches $name]} {
                set found 1
                break
            }
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set found 1
            }
        }
        if {$found} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[is_register [$inst getMaster]] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
                lappend stack [$term getNet]
            }
        }
    }
    # a port found marks only the start net; a cone without one marks every net it visited
    if {$found} {
        dict set reaches [$start getName] 1
    } else {
        dict for {name flag} $seen {
            dict set reaches $name 0
        }
    }
    return $found
}

proc sink_text {term} {
    set inst [$term getInst]
    set master [$inst getMaster]
    set pin [[$term getMTerm] getName]
    set kind logic
    if {[$master isBlock]} {
        set kind block
    } elseif {[is_register $master]} {
        set kind register
    } elseif {[string match ICG* [$master getName]]} {
        set kind gate
    }
    set behind 0
    if {$kind eq "register" && $pin eq "D"} {
        set behind [reaches_port [$term getNet]]
    }
    return "[$inst getName]|[$master getName]|$pin|$kind|$behind"
}

# the registers, macros and ports that a logic pin reaches, at most a few of them
proc forward_ends {term} {
    set ends {}
    set seen {}
    set queue [list $term]
    while {[llength $queue] && [llength $ends] < 8 && [dict size $seen] < 400} {
        set term [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_register $master] || [string match ICG* [$master getName]]} {
            lappend ends [sink_text $term]
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend queue $load
                }
            }
            foreach bterm [$net getBTerms] {
                lappend ends "[$bterm getName]|port|[$bterm getName]|output|0"
            }
        }
    }
    return $ends
}

# hold buffer trees from their first buffer
set buffers 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr buffers
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
        continue
    }
    if {$driver eq "NULL"} {
        set source "port|[lindex [lmap b [$input getBTerms] {$b getName}] 0]"
    } else {
        set source "[[$driver getInst] getName]|[[[$driver getInst] getMaster] getName]|[[$driver getMTerm] getName]"
    }
    set members {}
    set sinks {}
    set reached {}
    set queue [list $inst]
    while {[llength $queue]} {
        set buffer [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend members "[$buffer getName]|[[$buffer getMaster] getName]|[location $buffer]"
        set net [[$buffer findITerm Y] getNet]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            if {[is_hold [$term getInst]]} {
                lappend queue [$term getInst]
            } else {
                set text [sink_text $term]
                lappend sinks $text
                if {[lindex [split $text |] 3] eq "logic"} {
                    lappend reached {*}[forward_ends $term]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            lappend sinks "[$bterm getName]|port|[$bterm getName]|output|0"
        }
    }
    puts $out "tree [llength $members] $source [join $sinks { }]"
    puts $out "members [join $members { }]"
    puts $out "reached [join $reached { }]"
}
puts $out "# hold_buffers $buffers"

# scan chains: every scan flop with its place, clock gate and the driver of its SI
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    set driver NULL
    while {$net ne "NULL"} {
        set term [$net getFirstOutput]
        if {$term eq "NULL"} {
            set driver "port:[lindex [lmap b [$net getBTerms] {$b getName}] 0]"
            break
        }
        set through [$term getInst]
        if {![is_hold $through] && ![string match BUF* [[$through getMaster] getName]]} {
            set driver [$through getName]
            break
        }
        set net [[$through findITerm A] getNet]
    }
    puts $out "flop [$inst getName] [location $inst] [clock_group [$inst findITerm CLK]] $driver"
}
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
        set net [[$inst findITerm D] getNet]
        puts $out "lockup [$inst getName] [location $inst] [[[$net getFirstOutput] getInst] getName]"
    }
}
close $out
