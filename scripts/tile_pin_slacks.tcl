# Worst setup and hold slack of the paths through each pin of every tile copy in the top, in mode
# func with the top's own constraints. TILE_PIN_MODEL=flat times both netlists (scripts/flat_session.tcl
# in sta); any other value times the routed top in openroad with the tile Liberty files of that
# folder, as the top's sign-off does with build/lstm_tile/views.
set model $::env(TILE_PIN_MODEL)
set output $::env(TILE_PIN_OUTPUT)

if {$model eq "flat"} {
    source scripts/flat_session.tcl
} else {
    set ::env(FLOW_LEVEL) lstm_engine
    set ::env(FLOW_TILE_VIEWS) $model
    source flow/scripts/session.tcl
    read_db $build/6_final.odb
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE func
    read_spef $build/6_final_$role.spef
    read_sdc flow/constraints/$level.sdc
    puts "tile Liberty [lindex $macro_libs 0]"
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc pin_slack {pins property} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

# A tile output whose Liberty gives it parallel arcs (the latest and the earliest clock-to-output
# delay) has a pin slack in OpenSTA that mixes the two, by 14 to 44 ps at FF, while the endpoints
# read the right arc. Its slack is therefore taken from the worst path through it.
proc path_slack {pin delay} {
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
        return none
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

# In the flat design a tile pin is hierarchical and has no timing node of its own. The leaf pins
# that load its net on the far side stand for it: inside the tile for an input, in the top for an
# output.
proc far_loads {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "input"} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    set loads {}
    foreach load [get_pins -quiet -of_objects $net] {
        if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
            lappend loads $load
        }
    }
    return $loads
}

set channel [open $output w]
set counted 0
foreach instance [lsort [lmap cell [get_cells -filter "ref_name == lstm_tile" *] {get_full_name $cell}]] {
    foreach pin [get_pins $instance/*] {
        set direction [get_property $pin direction]
        if {$direction ni {input output} || [get_full_name $pin] eq "$instance/clk"} {
            continue
        }
        set probes [expr {$model eq "flat" ? [far_loads $pin] : [list $pin]}]
        if {![llength $probes]} {
            continue
        }
        if {$model ne "flat" && $direction eq "output"} {
            set slacks [list [path_slack $pin max] [path_slack $pin min]]
        } else {
            set slacks [list [pin_slack $probes slack_max] [pin_slack $probes slack_min]]
        }
        puts $channel [format "%s %s %s %s" [get_full_name $pin] $direction {*}$slacks]
        incr counted
    }
}
close $channel
puts "tile_pin_slacks: $counted pins in $output"
if {$counted == 0} {
    exit 1
}
