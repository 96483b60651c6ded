# Clock tree of the top. The tree builder clocks the top's registers, clock gates and SRAMs; the
# tiles get a trunk of their own from the clock port, and the registers are delayed to the tile
# registers' arrival (the tile pin plus the tile's own insertion delay).
source flow/scripts/session.tcl
source flow/scripts/stage_report.tcl
source flow/scripts/fences.tcl
source flow/scripts/lockup_clock.tcl
source flow/scripts/mirror.tcl
source flow/scripts/hold_repair.tcl

read_db $build/4_place.odb
source flow/scripts/scenes.tcl
read_sdc flow/constraints/$level.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $::env(FLOW_DONT_USE)

# The platform estimates clock wires at the signal average of about 51 ohm/um. The tree is
# routed on M4 and above, so it is sized for the clock wire layer of the settings instead.
set_wire_rc -clock -layer $clock_wire_layer

# The tree builder and timing repair may clone a clock gate. The names of the clone, its clock
# net and the buffers on that net keep the hierarchy's '/' (some as '\/') behind a prefix, and
# the final stage's SPEF read finds them not (STA-1648, STA-1650 in runs/engine_route_1.rst), so
# they are renamed with '_' in its place before the database is written. Repair here and later
# runs with -skip_gate_cloning.
proc rename_clones {} {
    set renamed 0
    foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
        set name [$object getName]
        if {[string first clone $name] >= 0 && [string first / $name] >= 0} {
            $object rename [string map {\\/ _ / _} $name]
            incr renamed
        }
    }
    puts "cloned clock gates and nets renamed: $renamed"
}

# The SRAM pin channels have no rows, and the hold buffers that repair puts at the SRAM pins need
# a longer move than the legalizer's default (in a trial, 82 of 11,720 found no site within 100
# rows and 500 sites). The top's placement limit is used here too. A failed legalization still
# writes the database, for the failing cells to be read.
proc legalize {name} {
    global max_displacement build
    join_fences
    foreach group [[ord::get_db_block] getGroups] {
        set area 0
        foreach inst [$group getInsts] {
            set box [$inst getBBox]
            set area [expr {$area + double([$box getDX]) * [$box getDY]}]
        }
        set room 0
        foreach box [[$group getRegion] getBoundaries] {
            set room [expr {$room + double([$box getDX]) * [$box getDY]}]
        }
        puts [format "fence %s: %d cells, %.1f%% of its area" [$group getName] [llength [$group getInsts]] \
            [expr {100.0 * $area / $room}]]
    }
    if {[catch {detailed_placement -max_displacement $max_displacement} message]} {
        write_db $build/5_1_cts_${name}_unlegal.odb
        error $message
    }
}

# The tiles are clocked by a trunk of their own, built after the register tree, so they are taken
# off the net here. Left on it, they join the macro tree and pull every register late by their
# internal insertion delay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_trunk_macros} {
        continue
    }
    set pin [$inst findITerm $clock_macro_pin]
    set box [$pin getBBox]
    lappend tile_pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $pin]
    $pin disconnect
}
set tile_pins [lsort -real -index 0 $tile_pins]

# With the fast corner loaded, the tree builder takes its dummy loads from the FF library, whose
# cells have no layout in the database (CTS-0118), so the tree is built without them.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load \
    {*}$clock_tree_options
set_propagated_clock [all_clocks]

# The tree builder balances gated and free branches coarsely. A leaf whose registers are clocked
# well ahead of the late end (99th percentile) gets a delay buffer in front of its loads, in two
# rounds at most.
proc leaf_arrivals {} {
    set leaves {}
    dict for {pin scenes} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] [sta::time_sta_ui [dict get $scenes slow]]
    }
    return $leaves
}

for {set round 0} {$round < 2} {incr round} {
    set leaves [leaf_arrivals]
    set times [lsort -real [concat {*}[dict values $leaves]]]
    set late [lindex $times [expr {int(0.99 * [llength $times])}]]
    set padded 0
    dict for {name times} $leaves {
        if {[tcl::mathop::+ {*}$times] / [llength $times] > $late - $clock_leaf_window} {
            continue
        }
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set master [[ord::get_db] findMaster [lindex $clock_delay_buffers 0]]
        set buffer [odb::dbInst_create $block $master clock_pad_${round}_$padded]
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set padded_net [odb::dbNet_create $block clock_pad_${round}_${padded}_clk]
        $padded_net setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver} {
                $iterm disconnect
                $iterm connect $padded_net
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $padded_net
        incr padded
    }
    puts "leaf round $round: late end [format %.1f $late] ps, $padded leaves delayed"
    estimate_parasitics -placement
}

# tile trunk
proc trunk_buffer {x y input} {
    global clock_trunk_buffer trunk_nets
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $clock_trunk_buffer]
    set name clock_trunk_[llength $trunk_nets]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend trunk_nets ${name}_clk
    return $output
}

proc trunk_branch {net pins y} {
    if {[llength $pins] <= 2} {
        foreach pin $pins {
            [lindex $pin 2] connect $net
        }
        return
    }
    set half [expr {[llength $pins] / 2}]
    foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
        set x [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
        trunk_branch [trunk_buffer $x $y $net] $part $y
    }
}

set clock_net [[$block findBTerm clk] getNet]
set register_roots [$clock_net getITerms]
set trunk_nets {}
set core [$block getCoreArea]
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set port_x [expr {max(([$port_box xMin] + [$port_box xMax]) / 2.0, [$core xMin] + 1.0 * $dbu) / $dbu}]
set port_y [expr {max(([$port_box yMin] + [$port_box yMax]) / 2.0, [$core yMin] + 1.0 * $dbu) / $dbu}]
set trunk_y [expr {[lindex $tile_pins 0 1] - $clock_trunk_clearance}]
set centre_x [expr {([lindex $tile_pins 0 0] + [lindex $tile_pins end 0]) / 2.0}]

# Repeaters run up the west edge to the feeder strip and along it to the centre of the tile row,
# from which a balanced binary tree reaches the tile pins in pairs.
set net [trunk_buffer $port_x $port_y $clock_net]
set rise [expr {$trunk_y - $port_y}]
set length [expr {$rise + abs($centre_x - $port_x)}]
for {set distance $clock_trunk_step} {$distance < $length - 0.5 * $clock_trunk_step} {set distance [expr {$distance + $clock_trunk_step}]} {
    if {$distance <= $rise} {
        set net [trunk_buffer $port_x [expr {$port_y + $distance}] $net]
    } else {
        set net [trunk_buffer [expr {$port_x + ($distance - $rise) * ($centre_x > $port_x ? 1 : -1)}] $trunk_y $net]
    }
}
trunk_branch [trunk_buffer $centre_x $trunk_y $net] $tile_pins $trunk_y

# trunk rule
create_ndr -name clock_trunk {*}$clock_trunk_rule
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
estimate_parasitics -placement

proc arrival_ps {pin} {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $arrival clk slow]]
}

proc register_arrivals {} {
    set times {}
    dict for {pin scenes} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        lappend times [sta::time_sta_ui [dict get $scenes slow]]
    }
    return [lsort -real $times]
}

proc summary {times} {
    format "min %.1f mean %.1f max %.1f" [lindex $times 0] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}

# The registers are meant to be clocked as late as the tile registers, about the tile's own
# insertion delay after its pin. Delay buffers go in ahead of the register tree's root until the
# mean register arrival reaches that point.
for {set round 0} {$round < 40} {incr round} {
    set registers [register_arrivals]
    set tiles [lsort -real [lmap pin $tile_pins {arrival_ps [sta::find_pin [[[lindex $pin 2] getInst] getName]/$clock_macro_pin]}]]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set short [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles] + $clock_tile_offset - $mean}]
    puts "trunk round $round: tile pins [summary $tiles], registers [summary $registers], short [format %.1f $short] ps"
    if {$short < 5.0} {
        break
    }
    set master [[ord::get_db] findMaster [lindex $clock_delay_buffers [expr {$short < 15.0}]]]
    set delay [odb::dbInst_create $block $master clock_delay_$round]
    $delay setLocation [expr {round($port_x * $dbu)}] [expr {round($port_y * $dbu)}]
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block clock_delay_${round}_clk]
    $delayed setSigType CLOCK
    foreach iterm $register_roots {
        $iterm disconnect
        $iterm connect $delayed
    }
    [$delay findITerm A] connect $clock_net
    [$delay findITerm Y] connect $delayed
    set register_roots [list [$delay findITerm A]]
    estimate_parasitics -placement
}

# Each SRAM gets a copy of the leaf buffer nearest its clock pin, fed from the same parent net and
# placed beside that leaf buffer, so that the SRAM is clocked near the registers about it. Hung on
# the leaf itself, the 25 fF pin and its wire made the leaf and the SRAM late. Placed at the SRAM's
# clock pin, the copy hung a long branch on the parent net: on a placement from the tile's
# tree-stage views two state banks were clocked 110 and 160 ps after the leaves of their feeders at
# SS (u_bank_5 646.4 ps, u_bank_7 686.7 ps), and hold repair stopped at -51 ps on u_bank_7's write
# data. A gated leaf would stop the SRAM with the register's enable and is never used.
set srams {}
proc ungated {net} {
    for {set hops 0} {$hops < 50} {incr hops} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 1
        }
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# the ungated leaves of the register tree, by their drivers' locations
set register_leaves {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL" || [dict exists $register_leaves [$leaf getName]]} {
        continue
    }
    dict set register_leaves [$leaf getName] [expr {[ungated $leaf] ? [$leaf getFirstOutput] : "NULL"}]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $clock_trunk_macros} {
        continue
    }
    # The leaf nearest the SRAM's clock pin. The leaf of the registers that drive the SRAM's inputs
    # lay up to 150 um away on a placement from the tile's tree-stage views, and its copy, even
    # with a second buffer at the pin, clocked u_bank_7 at 651.8 ps at SS against 523.6 ps for the
    # registers' mean; the leaves are balanced, so the nearest one serves as well.
    set box [[$inst findITerm $clock_macro_pin] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf ""
    set nearest 0
    dict for {name driver} $register_leaves {
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$leaf eq "" || $distance < $nearest} {
            set leaf [$block findNet $name]
            set nearest $distance
        }
    }
    if {$leaf eq ""} {
        puts "[$inst getName]: no ungated leaf, clock left on the tree"
        continue
    }
    set driver [[$leaf getFirstOutput] getInst]
    set pin [$inst findITerm $clock_macro_pin]
    set buffer [odb::dbInst_create $block [$driver getMaster] clock_sram_[llength $srams]]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block clock_sram_[llength $srams]_clk]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $sram_net
    # A pin more than 20 um away gets a second buffer at the pin, so that the wire carries a buffer
    # input rather than the macro's clock pin: driving u_bank_7's pin 100 um away, the copy gave
    # 205 ps of slew and 90 ps of wire delay at SS on placement estimates.
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$driver getLocation] driver_x driver_y
    if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) > 20 * $dbu} {
        set repeater [odb::dbInst_create $block [$driver getMaster] clock_sram_[llength $srams]_pin]
        $repeater setLocation $pin_x $pin_y
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $sram_net
        set sram_net [odb::dbNet_create $block clock_sram_[llength $srams]_pin_clk]
        $sram_net setSigType CLOCK
        [$repeater findITerm Y] connect $sram_net
    }
    set old [$pin getNet]
    $pin disconnect
    $pin connect $sram_net
    lappend srams [$inst getName]
    puts "[$inst getName]: clocked beside [$leaf getName]"
    # the SRAM's branch of the macro tree, delay buffers and all, now drives nothing
    prune_clock_net $old
}
estimate_parasitics -placement

# Every SRAM input must hold 50 ps after the clock, and the copies above clocked the SRAMs up to
# 85 ps after the mean register arrival at SS, so release 1.1 put 4,506 hold buffers at their
# inputs (runs/cell_causes_1.rst). Each copy is therefore fed from further up the register tree, one
# level at a time, while that brings its SRAM's clock pin closer to an aim ahead of the mean without
# passing it by more than the tolerance. The aim lies inside the early registers' own aim below, so
# no SRAM becomes the earliest sink.
sta::worst_slack_cmd max
set sram_aim [expr {[tcl::mathop::+ {*}[register_arrivals]] / [llength [register_arrivals]] - $clock_sram_advance}]
set sram_start {}
set sram_levels {}
foreach name $srams {
    dict set sram_start $name [arrival_ps [sta::find_pin $name/$clock_macro_pin]]
    dict set sram_levels $name 0
}

# A move adds a load higher up the tree and shifts the SRAMs already moved, so the SRAMs are taken
# in passes until none moves.
for {set pass 0} {$pass < 4} {incr pass} {
    set moves 0
    for {set index 0} {$index < [llength $srams]} {incr index} {
        set name [lindex $srams $index]
        set copy [$block findInst clock_sram_$index]
        set clock_pin [sta::find_pin $name/$clock_macro_pin]
        set arrival [arrival_ps $clock_pin]
        while {1} {
            set input [[$copy findITerm A] getNet]
            set driver [$input getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set upper [[[$driver getInst] findITerm A] getNet]
            if {[$upper getName] eq [[[$block findBTerm clk] getNet] getName]} {
                break
            }
            [$copy findITerm A] disconnect
            [$copy findITerm A] connect $upper
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            set moved [arrival_ps $clock_pin]
            if {$moved < $sram_aim - $clock_sram_tolerance || abs($moved - $sram_aim) >= abs($arrival - $sram_aim)} {
                [$copy findITerm A] disconnect
                [$copy findITerm A] connect $input
                estimate_parasitics -placement
                sta::worst_slack_cmd max
                break
            }
            set arrival $moved
            dict incr sram_levels $name
            incr moves
        }
    }
    puts "sram pass $pass: $moves moves"
    if {!$moves} {
        break
    }
}
foreach name $srams {
    puts [format "%s: clock %.1f ps, aim %.1f ps, %d levels up, %.1f ps" $name [dict get $sram_start $name] $sram_aim \
        [dict get $sram_levels $name] [arrival_ps [sta::find_pin $name/$clock_macro_pin]]]
}

set srams {}
sta::worst_slack_cmd max
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $clock_trunk_macros} {
        lappend srams [format "%s %.1f" [$inst getName] [arrival_ps [sta::find_pin [$inst getName]/$clock_macro_pin]]]
    }
}
puts "sram clock pins: [join $srams {, }]"

# lockup latches on the clock of the tile that they feed (lockup_clock.tcl)
clock_lockups_from_tiles $clock_macro_pin
estimate_parasitics -placement
legalize tree

# Port budgets follow the built tree. The SDC is read again so that each input and output delay
# references the register nearest the mean arrival.
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc
estimate_parasitics -placement
rename_clones
stage_report 5_1_cts_tree

# the tree before repair, to restart analysis from
write_db $build/5_1_cts_tree.odb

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

# Registers that the tree leaves well ahead of the mean are moved onto a delay buffer of their own,
# fed from their leaf. In runs/signoff_3.rst the sequencer's zero_s3[5] (46.5 ps ahead at the end
# of this stage) set the skew, and u_embed_input/waiting_config_q (35.9 ps) the port-register spread.
proc early_registers {port_registers} {
    global clock_early_aim clock_port_early_aim
    set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set times [lmap {pin scenes} $arrivals {sta::time_sta_ui [dict get $scenes slow]}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early {}
    set earliest {}
    dict for {pin scenes} $arrivals {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match DFF* $master] && ![string match SDF* $master]} {
            continue
        }
        set ahead [expr {$mean - [sta::time_sta_ui [dict get $scenes slow]]}]
        set aim [expr {[dict exists $port_registers [get_full_name [$pin instance]]] ? $clock_port_early_aim : $clock_early_aim}]
        if {$earliest eq "" || $ahead > [lindex $earliest 0]} {
            set earliest [list $ahead [get_full_name $pin]]
        }
        if {$ahead > $aim} {
            dict lappend early [[$iterm getNet] getName] [list $iterm [expr {$ahead - $aim}]]
        }
    }
    puts [format "early registers: mean %.1f ps, earliest %s %.1f ps ahead, %d leaves to delay" $mean \
        [lindex $earliest 1] [lindex $earliest 0] [dict size $early]]
    return $early
}

# Each round delays the leaves whose registers are ahead of their aim by one buffer. Five rounds
# ended with registers still 44.0 ps ahead in runs/signoff_9.rst, so the rounds go on until none
# is. The repairs after them moved that build's g_column[5].u_bank_feeder/cprev[48] to 50.2 ps
# ahead by the stage's end, which this stage leaves to the routed top's ECO round (eco.tcl).
for {set round 0} {$round < 12} {incr round} {
    set early [early_registers $port_registers]
    if {![dict size $early]} {
        break
    }
    set padded 0
    dict for {name registers} $early {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set short [lindex [lsort -real -decreasing [lmap register $registers {lindex $register 1}]] 0]
        set master [[ord::get_db] findMaster [lindex $clock_delay_buffers [expr {$short < 15.0}]]]
        set buffer [odb::dbInst_create $block $master clock_early_${round}_$padded]
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block clock_early_${round}_${padded}_clk]
        $delayed setSigType CLOCK
        foreach register $registers {
            set iterm [lindex $register 0]
            $iterm disconnect
            $iterm connect $delayed
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        incr padded
    }
    puts "early round $round: $padded leaves delayed"
    estimate_parasitics -placement
}

# clock pin slew, then setup and hold repair against the tree
repair_clock_slew $clock_slew_limit -placement
repair_data_nets $slew_margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -max_buffer_percent $hold_buffer_percent -skip_gate_cloning -verbose
repair_hold_with_delay_cells $hold_margin
legalize repair
mirror_cells
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

rename_clones
estimate_parasitics -placement
early_registers $port_registers
stage_report 5_1_cts
write_db $build/5_1_cts.odb
