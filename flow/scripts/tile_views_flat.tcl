set level lstm_tile
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLOW_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set session $::env(TILE_VIEWS_SESSION)
set figures_path $::env(TILE_VIEWS_FIGURES)
set clock_slew $::env(TILE_VIEWS_CLOCK_SLEW)
source flow/$level/settings.tcl
source scripts/port_figures.tcl
suppress_msg 1212

# output load
# The SDC times the clock tree while it is read and the parasitics are reduced at the load of that
# first timing, so the load of an outputs session is handed to the SDC's own set_load.
if {$session eq "outputs"} {
    set point $::env(TILE_VIEWS_LOAD_POINT)
    set form_loads [figures_form_loads $::env(TILE_VIEWS_FORM)]
    if {$point < 1 || $point > [llength $form_loads]} {
        error "load $point of $::env(TILE_VIEWS_FORM), which has [llength $form_loads] loads"
    }
    set ::tile_load [lindex $form_loads $point-1]
    rename set_load sdc_set_load
    proc set_load {args} {
        sdc_set_load {*}[lreplace $args end-1 end-1 $::tile_load]
    }
} elseif {$session ni {form inputs}} {
    error "TILE_VIEWS_SESSION must be form, inputs or outputs, not $session"
}

# cells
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

# netlist and parasitics
read_verilog $build/6_final.v
link_design $level
read_spef $build/6_final_$role.spef

# Every pin is driven by an ideal ramp of the given transition, clk by that of the top's tree, so
# that each figure counts from the tile pin and includes the wire behind it.
set data_slew $clock_slew
if {$session eq "inputs"} {
    set data_slew $::env(TILE_VIEWS_SLEW)
}
set_input_transition $data_slew [all_inputs]
set_input_transition $clock_slew [get_ports clk]

set ::clock_tree_built 1
set ::SIGNOFF_MODE views
read_sdc flow/constraints/$level.sdc
figures_launch_ideal clk
figures_update

# the clk pin is the origin of every figure
set clock_port [get_ports clk]
foreach side {min max} {
    set arrival [figures_arrival [lindex [[sta::get_port_pin $clock_port] vertices] 0] rise $side]
    if {$arrival eq "" || abs($arrival) > 1e-3} {
        error "clk arrives at '$arrival' ps ($side), not 0"
    }
}
set period [get_property [get_clocks clk] period]

proc port_vertex {port} {
    return [lindex [[sta::get_port_pin $port] vertices] 0]
}

set file [open $figures_path.new w]
puts $file [list clock_slew $clock_slew]

# setup and hold constraints at the pin
if {$session eq "inputs"} {
    set found {}
    foreach port [all_inputs -no_clocks] {
        foreach rf {rise fall} {
            set slack [figures_slack $port slack_max_$rf]
            if {$slack ne ""} {
                dict set found [get_full_name $port] setup $rf [expr {$period - $slack}]
            }
            set slack [figures_slack $port slack_min_$rf]
            if {$slack ne ""} {
                dict set found [get_full_name $port] hold $rf [expr {-$slack}]
            }
        }
    }
    puts $file [list slew $data_slew]
    puts $file [list inputs $found]
    puts "$level $corner: [dict size $found] inputs timed at $data_slew ps, clk at $clock_slew ps"
}

# latest and earliest clock-to-output delay and the slews that go with them
if {$session eq "outputs"} {
    set found {}
    foreach port [all_outputs] {
        set cap [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
        if {abs($cap - $::tile_load) > 1e-3} {
            error "[get_full_name $port] has [format %.4f $cap] fF, not $::tile_load fF"
        }
        foreach side {max min} {
            foreach rf {rise fall} {
                set time [figures_arrival [port_vertex $port] $rf $side]
                if {$time eq ""} {
                    continue
                }
                dict set found [get_full_name $port] $side $rf $time
                dict set found [get_full_name $port] ${side}_slew $rf [get_property $port slew_${side}_$rf]
            }
        }
    }
    puts $file [list load $::tile_load]
    puts $file [list outputs $found]
    puts "$level $corner: [dict size $found] outputs timed at $::tile_load fF, clk at $clock_slew ps"
}

# The form gives the pins, their capacitance, the buses and the load index. write_timing_model runs
# last, because it sets the port loads aside.
if {$session eq "form"} {
    set tree {}
    foreach rf {rise fall} {
        foreach side {min max} {
            set start($rf,$side) [figures_arrival [port_vertex $clock_port] $rf $side]
        }
    }
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach rf {rise fall} {
            foreach side {min max} {
                set time [figures_arrival $vertex $rf $side]
                if {$time eq ""} {
                    continue
                }
                set time [expr {$time - $start($rf,$side)}]
                if {![dict exists $tree $side $rf]
                    || ($side eq "min" && $time < [lindex [dict get $tree $side $rf] 0])
                    || ($side eq "max" && $time > [lindex [dict get $tree $side $rf] 0])} {
                    dict set tree $side $rf [list $time [get_full_name $pin]]
                }
            }
        }
    }
    dict for {side edges} $tree {
        dict for {rf entry} $edges {
            puts [format "clock tree %s %s %.1f ps at %s" $side $rf {*}$entry]
        }
    }
    puts $file [list tree $tree]
    close $file
    write_timing_model -library_name ${level}_$role -cell_name $level $::env(TILE_VIEWS_FORM)
    file rename -force $figures_path.new $figures_path
    puts "$level $corner: form written, loads [figures_form_loads $::env(TILE_VIEWS_FORM)] fF"
    exit
}
close $file
file rename -force $figures_path.new $figures_path
