# The database is read as written and never saved.
source flow/scripts/session.tcl

read_db $::env(CELL_DB)
source flow/scripts/scenes.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc
read_spef -corner fast $::env(CELL_SPEF)
# setup at SS is read at the same pins, for what a fix at the clock would cost
read_spef -corner slow $::env(CELL_SPEF_SLOW)

# unconstrained paths carry an infinite slack, which stays a plain na here
proc ps {value} {
    if {[catch {format %.1f [sta::time_sta_ui $value]} text] || ![string is double -strict $text]} {
        return na
    }
    return $text
}

proc pin_value {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || [string match -nocase *inf* $value] || [string match -nocase *nan* $value]} {
        return na
    }
    format %.1f $value
}

# clock pin of the cell that owns a data pin, or the port's own name
proc clock_pin {inst} {
    foreach name {CLK clk} {
        set pin [get_pins -quiet $inst/$name]
        if {[llength $pin]} {
            return $pin
        }
    }
    return ""
}

set list [open $::env(HOLD_LIST)]
set trees {}
set sink_pins {}
while {[gets $list line] >= 0} {
    if {[string match "tree *" $line]} {
        set sinks [lrange [split $line] 3 end]
    } elseif {[string match "members *" $line]} {
        set head [lindex [split [lindex [split $line] 1] |] 0]
    } elseif {[string match "reached*" $line]} {
        set reached [lrange [split $line] 1 end]
        lappend trees [list $head $sinks $reached]
        foreach sink [concat $sinks $reached] {
            lassign [split $sink |] inst master pin kind
            if {$master eq "port"} {
                set name $inst
                set object [get_ports -quiet $name]
            } else {
                set name $inst/$pin
                set object [get_pins -quiet $name]
            }
            if {[llength $object]} {
                dict set sink_pins $name $object
            }
        }
    }
}
close $list

# worst hold path into each pin
# The path ends are read out before any property is asked for, because a property query may
# update the search and free them.
set ends [find_timing_paths -to [dict values $sink_pins] -path_delay min -scenes fast \
              -group_path_count 1000000 -endpoint_path_count 1]
set found {}
foreach end $ends {
    lappend found [list [get_full_name [$end pin]] [[$end path] pins] [ps [$end slack]] [ps [$end target_clk_delay]]]
}
set paths [llength $ends]
unset ends

set starts {}
foreach item $found {
    lassign $item name pins slack target
    set start [lindex $pins end]
    foreach pin [lrange $pins 1 end] {
        if {[get_property $pin is_register_clock] || [get_property $pin is_port]} {
            set start $pin
            break
        }
    }
    dict set starts $name [list [get_full_name $start] [pin_value $start arrival_min_rise] $slack $target]
}

set out [open $::env(HOLD_TIMING) w]
set index 0
foreach tree $trees {
    lassign $tree head sinks reached
    set head_pin [get_pins $head/A]
    set head_rise [pin_value $head_pin arrival_min_rise]
    set head_fall [pin_value $head_pin arrival_min_fall]
    foreach sink [concat $sinks $reached] {
        set role [expr {[lsearch -exact $sinks $sink] >= 0 ? "sink" : "reach"}]
        lassign [split $sink |] inst master pin kind
        set name [expr {$master eq "port" ? $inst : "$inst/$pin"}]
        if {![dict exists $sink_pins $name]} {
            puts $out "$role $index $name missing"
            continue
        }
        set object [dict get $sink_pins $name]
        set rise [pin_value $object arrival_min_rise]
        set fall [pin_value $object arrival_min_fall]
        set capture na
        if {$master ne "port"} {
            set clock [clock_pin $inst]
            if {$clock ne ""} {
                set capture [pin_value $clock arrival_min_rise]
            }
        }
        set path {none na na na}
        set plain [string map {\\ {}} $name]
        if {[dict exists $starts $plain]} {
            set path [dict get $starts $plain]
        }
        lassign $path start launch slack target
        puts $out [format "%s %d %s slack %s rise %s fall %s setup %s delay_rise %s delay_fall %s capture %s target %s start %s launch %s" \
            $role $index $name $slack [pin_value $object slack_min_rise] [pin_value $object slack_min_fall] [pin_value $object slack_max] \
            [expr {$rise eq "na" || $head_rise eq "na" ? "na" : [format %.1f [expr {$rise - $head_rise}]]}] \
            [expr {$fall eq "na" || $head_fall eq "na" ? "na" : [format %.1f [expr {$fall - $head_fall}]]}] \
            $capture $target $start $launch]
    }
    incr index
}

# clock arrival at every SRAM clock pin and the registers' spread
foreach inst [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
    puts $out "sram [get_full_name $inst] [pin_value [get_pins [get_full_name $inst]/clk] arrival_min_rise]"
}
foreach inst [get_cells -quiet -hierarchical -filter "ref_name == lstm_tile"] {
    puts $out "tile [get_full_name $inst] [pin_value [get_pins [get_full_name $inst]/clk] arrival_min_rise]"
}
set arrivals {}
foreach pin [get_pins -quiet -hierarchical -filter "is_register_clock"] {
    set value [pin_value $pin arrival_min_rise]
    if {$value ne "na"} {
        puts $out "register [get_full_name $pin] $value"
    }
}
puts $out "# done sinks [dict size $sink_pins] paths $paths"
close $out
