source flow/scripts/session.tcl
source flow/scripts/mirror.tcl
source flow/scripts/stage_report.tcl
source flow/scripts/fences.tcl
source flow/scripts/lockup_clock.tcl

read_db $build/4_place.odb
source flow/scripts/scenes.tcl
read_sdc flow/constraints/$level.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $::env(FLOW_DONT_USE)

# The platform estimates clock wires at the signal average of about 51 ohm/um. The tree is
# routed on M4 and above, so it is sized for M5 instead.
set_wire_rc -clock -layer $clock_wire_layer

# The tree builder would put the SRAMs on the macro tree with the tiles, clocked well before the
# registers around them. Their clock pins are taken off the net here, each noting the register
# nearest to it on the same net, and join that register's leaf net once the tree is built.
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![llength [lsearch -inline -all -glob $clock_detached_macros $master]]} {
        continue
    }
    set pin [$inst findITerm $clock_macro_pin]
    set net [$pin getNet]
    lassign [$inst getLocation] x y
    set nearest {}
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {[string match SDFH* [[$sink getMaster] getName]]} {
            lassign [$sink getLocation] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $sink]
            }
        }
    }
    if {$nearest eq ""} {
        error "[$inst getName] shares its clock net with no register"
    }
    $pin disconnect
    lappend detached $pin [lindex $nearest 1]
}

# With the fast corner loaded, the tree builder takes its dummy loads from the FF library, whose
# cells have no layout in the database (CTS-0118), so the tree is built without them.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load \
    {*}$clock_tree_options
set_propagated_clock [all_clocks]
foreach {pin register} $detached {
    $pin connect [[$register findITerm CLK] getNet]
}
estimate_parasitics -placement
join_fences
detailed_placement

# Port budgets follow the built tree. The SDC is read again so that each input and output delay
# references the register nearest the mean arrival.
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc
estimate_parasitics -placement
stage_report 5_1_cts_tree

# registers that launch to an output or capture from an input
set port_registers {}
set ends {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 10000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [[$path pin] instance]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [[lindex [[$path path] pins] 0] instance]
}
foreach instance $ends {
    if {$instance ne "NULL"} {
        dict set port_registers [get_full_name $instance] 1
    }
}

proc delay_buffers {register} {
    set net [[sta::sta_to_db_pin $register] getNet]
    set found {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        if {[string match *delaybuf* [[$driver getInst] getName]]} {
            lappend found [$driver getInst]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $found
}

proc bypass_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# The tree builder puts buffers that each drive a single clock gate between the clock port and
# the root clock gate, and the root gate is the smallest ICG though it drives a tree of three
# levels. The single-load buffers are taken out and the gate fed straight from the port is sized
# to the settings' root gate (runs/engine_trunk_1.rst: the tile's latest register about 55 ps
# earlier at placement estimates). The delay buffers of the ungated branch are then taken out as
# below until its port registers are back in the window.
set port_net [[$block findBTerm clk] getNet]
for {set round 0} {$round < 10} {incr round} {
    set single {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set loads [lsearch -all -inline -not -exact [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
        if {[llength $loads] == 1 && [string match ICG* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            lappend single $inst
        }
    }
    if {![llength $single]} {
        break
    }
    foreach inst $single {
        puts "single-load clock buffer [$inst getName] taken out"
        bypass_buffer $inst
    }
}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        puts "root clock gate [$inst getName] sized to $clock_root_gate"
        $inst swapMaster [[ord::get_db] findMaster $clock_root_gate]
    }
}
estimate_parasitics -placement

# The tree builder delays every branch to the deepest one, which passes the root and a leaf clock
# gate. The ungated branches, whose registers are mostly at the ports, then sit well after the mean
# arrival and need hold buffers on every input. Their delay buffers are taken out one at a time
# until the latest port register is within the window.
for {set round 0} {$round < 20} {incr round} {
    set arrivals [dict get [::clock_arrival::latencies] clk]
    set times [lmap {pin scenes} $arrivals {dict get $scenes slow}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set latest {}
    dict for {pin scenes} $arrivals {
        set late [sta::time_sta_ui [expr {[dict get $scenes slow] - $mean}]]
        if {[dict exists $port_registers [get_full_name [$pin instance]]] && ($latest eq "" || $late > [lindex $latest 0])} {
            set latest [list $late $pin]
        }
    }
    lassign $latest late pin
    set buffers [delay_buffers $pin]
    puts "port register [get_full_name $pin] [format %.1f $late] ps after the mean, delay buffers [llength $buffers]"
    if {$late < $clock_port_window || ![llength $buffers]} {
        break
    }
    bypass_buffer [lindex $buffers end]
    estimate_parasitics -placement
}

# clock pin slew
repair_clock_slew $clock_slew_limit -placement

# Repair runs in a session of its own on the written tree. In one session with the tree's edits,
# repair_design stopped on a pin that the network no longer knew (ORD-2018) on the tile of the
# held outline, and on another edit of the tile's scan nets it crashed (runs/signoff_7.rst).
write_db $build/5_1_cts_tree.odb
