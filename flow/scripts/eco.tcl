source flow/scripts/session.tcl
source flow/scripts/stage_report.tcl
source flow/scripts/fences.tcl
source flow/scripts/lockup_clock.tcl

read_db $build/6_eco_input.odb
source flow/scripts/scenes.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc
read_spef -corner slow $build/6_eco_input_slow.spef
read_spef -corner fast $build/6_eco_input_fast.spef
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $::env(FLOW_DONT_USE)
stage_report 5_4_eco_input

set block [ord::get_db_block]
remove_fillers

# The kit's threshold-voltage flavours of a cell share one layout apart from the implant, so a swap
# between them changes no pin and needs no routing: a cell is compared by its footprint, the
# master's name without the flavour.
proc footprint {master_name} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name {_ASAP7_75t}
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [footprint [[$inst getMaster] getName]] [$inst getLocation]]
}

# Port registers that the tree left well ahead of the mean arrival get their clock delayed by
# flavour: the clock buffers of the branch that feeds them are swapped to the slowest flavour (R),
# the one nearest the registers first, until the estimated delay covers what they are ahead of the
# aim. In runs/signoff_9.rst the tree stage's last round left g_column[5].u_bank_feeder/cprev[61]
# 51.4 ps ahead at sign-off (limit 41.65), behind a chain of R delay buffers fed by an SL buffer of
# the bank feeder's gated tree. A buffer is swapped only when every clock pin under it is a
# flip-flop's, none is later than the mean by then, every setup path that starts under it keeps the
# setup margin plus the delay, and every hold path that ends under it and starts elsewhere keeps
# the hold margin plus the delay; paths between two flip-flops under it keep their slack. The
# choice is made on the extracted parasitics before any other swap of the round, and applied after
# them, since a swapped cell's nets lose their parasitics in this session.
proc port_registers {} {
    set registers {}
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
        if {$instance eq "NULL"} {
            continue
        }
        set db_inst [sta::sta_to_db_inst $instance]
        if {$db_inst ne "NULL"} {
            dict set registers [$db_inst getName] $db_inst
        }
    }
    return $registers
}

# clock pins under a clock buffer's output, through buffers and clock gates
proc clock_sinks {inst} {
    set sinks {}
    set net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
            lappend sinks {*}[clock_sinks $load]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc early_port_clock_swaps {aim gain setup_margin hold_margin} {
    set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    # clock pins by the database's names
    set ahead {}
    set times {}
    dict for {pin scenes} $arrivals {
        set time [sta::time_sta_ui [dict get $scenes slow]]
        lappend times $time
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL"} {
            dict set ahead [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict for {name time} $ahead {
        dict set ahead $name [expr {$mean - $time}]
    }
    set ports [port_registers]
    set swaps {}
    set delayed {}
    dict for {register db_inst} $ports {
        set iterm [$db_inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![dict exists $ahead $register/CLK]} {
            continue
        }
        set need [expr {[dict get $ahead $register/CLK] - $aim}]
        if {[dict exists $delayed $register]} {
            set need [expr {$need - [dict get $delayed $register]}]
        }
        if {$need <= 0} {
            continue
        }
        # up the branch, nearest the register first, to the first buffer that cannot be taken
        for {set level 0} {$need > 0 && $level < 8} {incr level} {
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                break
            }
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set iterm [$inst findITerm CLK]
                continue
            }
            if {![regexp {^(BUF[^_]*_ASAP7_75t_)(L|SL|R)$} $master -> stem flavour]} {
                break
            }
            set iterm [$inst findITerm A]
            if {$flavour eq "R" || [dict exists $swaps [$inst getName]]} {
                continue
            }
            set sinks [clock_sinks $inst]
            set names [lmap sink $sinks {[$sink getInst] getName}]
            set under [dict create {*}[concat {*}[lmap name $names {list $name 1}]]]
            set taken 1
            foreach sink $sinks name $names {
                set sink_master [[$sink getInst] getMaster]
                set sink_pin $name/[[$sink getMTerm] getName]
                set was 0.0
                if {[dict exists $delayed $name]} {
                    set was [dict get $delayed $name]
                }
                if {![regexp {^(DFF|SDF)} [$sink_master getName]] || ![dict exists $ahead $sink_pin]
                    || [dict get $ahead $sink_pin] - $was - $gain < 0} {
                    set taken 0
                    set reason "$sink_pin is no flip-flop's clock pin or would end after the mean"
                    break
                }
                set cell [sta::find_instance $name]
                foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                    set slack [get_property $out slack_max]
                    if {$slack ne "INF" && $slack < $setup_margin + $was + $gain} {
                        set taken 0
                        set reason "setup slack [format %.1f $slack] ps at [get_full_name $out]"
                    }
                }
                foreach data [get_pins -of_objects $cell -filter "direction == input"] {
                    if {[sta::is_clock $data] || [get_property $data slack_min] eq "INF"
                        || [get_property $data slack_min] >= $hold_margin + $was + $gain} {
                        continue
                    }
                    set paths [find_timing_paths -to $data -path_delay min -group_path_count 10 -endpoint_path_count 10]
                    foreach path $paths {
                        set start [get_property $path startpoint]
                        set outside 1
                        if {![$start is_top_level_port]} {
                            set start_inst [sta::sta_to_db_inst [$start instance]]
                            set outside [expr {$start_inst eq "NULL" || ![dict exists $under [$start_inst getName]]}]
                        }
                        if {$outside && [get_property $path slack] < $hold_margin + $was + $gain} {
                            set taken 0
                            set reason "hold slack [format %.1f [get_property $path slack]] ps at [get_full_name $data]"
                        }
                    }
                    if {[llength $paths] == 10} {
                        set taken 0
                        set reason "ten or more hold paths under the margin at [get_full_name $data]"
                    }
                }
                if {!$taken} {
                    break
                }
            }
            if {!$taken} {
                puts "eco: clock buffer [$inst getName] kept for $register: $reason"
                break
            }
            dict set swaps [$inst getName] ${stem}R
            foreach name $names {
                set was 0.0
                if {[dict exists $delayed $name]} {
                    set was [dict get $delayed $name]
                }
                dict set delayed $name [expr {$was + $gain}]
            }
            set need [expr {$need - $gain}]
        }
        if {$need > 0} {
            puts [format "eco: port register %s stays %.1f ps ahead of the aim" $register $need]
        }
    }
    puts [format "eco: mean clock arrival %.1f ps, %d clock buffers to R for %d early port registers" \
        $mean [dict size $swaps] [dict size $delayed]]
    return $swaps
}

set early_clock_swaps {}
if {[info exists eco_clock_port_early_aim]} {
    set early_clock_swaps [early_port_clock_swaps $eco_clock_port_early_aim $eco_clock_flavour_gain \
        $setup_margin $eco_hold_margin]
}

# Hold cells that the routed hold slack no longer needs are taken out. The tree and global-route
# stages repair hold on estimated parasitics, with 15 ps more uncertainty at the SRAM banks, and the
# routed top of runs/signoff_9.rst then had 888 of its 2,054 hold cells on paths whose hold slack at
# FF and SS exceeded the cell's own delay. A cell is taken out, its loads joined to its input net,
# only while the hold slack through it at both corners, less its delay, keeps the margin; the
# timing is read again after each removal, with the joined net's wire left out, which makes its
# hold slack smaller than the routed one will be. Taking a cell out can only shorten its paths, but
# its loads move to the driver of its input, so that driver's own setup slack must keep the setup
# margin plus the cost counted for a flavour swap. Cells are taken in order of surplus, largest
# first.
# the largest distance in um from a driver's cell to a load's cell, between their centres
proc span {driver loads} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set far 0.0
    foreach load $loads {
        set other [[$load getInst] getBBox]
        set distance [expr {abs(([$other xMin] + [$other xMax]) / 2.0 - $x) + abs(([$other yMin] + [$other yMax]) / 2.0 - $y)}]
        set far [expr {max($far, $distance / $dbu)}]
    }
    return $far
}

proc take_out_hold_cells {hold_margin setup_margin setup_cost limit fanout reach} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        if {![regexp {(^|/)hold[0-9]+$} [$inst getName]] || ![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
            continue
        }
        set surplus [hold_cell_surplus $inst]
        if {$surplus ne "" && $surplus >= $hold_margin} {
            lappend candidates [list $surplus [$inst getName]]
        }
    }
    set removed {}
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        if {[dict size $removed] >= $limit} {
            break
        }
        set inst [$block findInst [lindex $candidate 1]]
        set surplus [hold_cell_surplus $inst]
        if {$surplus eq "" || $surplus < $hold_margin} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set driver [$input getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set driver_slack [get_property $driver_pin slack_max]
        if {$driver_slack ne "INF" && $driver_slack < $setup_margin + $setup_cost} {
            continue
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        if {[llength [$output getBTerms]] || ![llength $loads]} {
            continue
        }
        # The joined net stays within a fanout and a reach that leave the electrical repair after
        # this step nothing to buffer on it, since a new cell costs a route.
        set others [expr {[llength [$input getITerms]] - 2}]
        if {$others + [llength $loads] > $fanout || [span $driver $loads] > $reach} {
            continue
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        dict set removed [lindex $candidate 1] [$input getName]
    }
    puts "eco: [llength $candidates] hold cells with hold slack beyond their delay by the margin, [dict size $removed] taken out"
    return $removed
}

# hold slack through a hold cell less its delay on that path, the worse of FF and SS; empty when a
# path is not timed
proc hold_cell_surplus {inst} {
    set cell [sta::find_instance [$inst getName]]
    set y [get_pins -of_objects $cell -filter "direction == output"]
    set a [get_pins -of_objects $cell -filter "direction == input"]
    set result {}
    foreach scene {slow fast} {
        set paths [find_timing_paths -through $y -path_delay min -scenes $scene]
        if {![llength $paths]} {
            return {}
        }
        set path [lindex $paths 0]
        set at_a ""
        set at_y ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {$pin eq $a} {
                set at_a [get_property $point arrival]
            } elseif {$pin eq $y} {
                set at_y [get_property $point arrival]
            }
        }
        if {$at_a eq "" || $at_y eq ""} {
            return {}
        }
        lappend result [expr {[get_property $path slack] - ($at_y - $at_a)}]
    }
    return [tcl::mathfunc::min {*}$result]
}

# Hold first by flavour: the launching register of a path under the margin at FF or SS is swapped to
# the slowest flavour (R), when its slowest setup path keeps the setup margin plus what the swap
# costs. Most misses on the routed top are scan shift paths from one flip-flop's QN straight into
# the next one's SI (runs/engine_route_5.rst), 0.5 to 5 ps short, and the LVT flip-flop's slower
# twin adds more than that to its clock-to-output. A path that starts at a port or a tile pin, or
# whose register is already R, has its data-path cells swapped instead: on the top of
# runs/signoff_1.rst the one miss left after the register swaps ran from scan_in[0] through two LVT
# port buffers. Such a round needs no detailed routing. What it leaves goes to the buffer repair.
proc swap_flavour_candidate {inst setup_margin setup_cost} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour]} {
        return none
    }
    set slow [[ord::get_db] findMaster ${stem}R]
    if {$slow eq "NULL"} {
        return none
    }
    set setup INF
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && ($setup eq "INF" || $slack < $setup)} {
            set setup $slack
        }
    }
    if {$setup ne "INF" && $setup < $setup_margin + $setup_cost} {
        return kept
    }
    return $slow
}

proc swap_launch_flavour {hold_margin setup_margin setup_cost} {
    set swapped 0
    set on_path 0
    set kept 0
    # the cells are collected first: a swap invalidates the paths found before it
    set launchers {}
    set path_cells {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
        set start [get_property $path startpoint]
        set launcher ""
        if {![$start is_top_level_port]} {
            set inst [sta::sta_to_db_inst [$start instance]]
            if {[$inst isCore] && [regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName]]} {
                set launcher $inst
            }
        }
        if {$launcher ne ""} {
            dict set launchers [$launcher getName] $launcher
            continue
        }
        # a port, a tile pin or an R register: the cells between it and the endpoint
        set end_inst ""
        set end [get_property $path endpoint]
        if {![$end is_top_level_port]} {
            set end_inst [get_full_name [$end instance]]
        }
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[$inst getName] ne $end_inst && [$inst isCore]} {
                dict set path_cells [$inst getName] $inst
            }
        }
    }
    dict for {name inst} $launchers {
        set slow [swap_flavour_candidate $inst $setup_margin $setup_cost]
        if {$slow eq "kept"} {
            incr kept
        } elseif {$slow ne "none"} {
            $inst swapMaster $slow
            incr swapped
        }
    }
    dict for {name inst} $path_cells {
        if {[dict exists $launchers $name]} {
            continue
        }
        set slow [swap_flavour_candidate $inst $setup_margin $setup_cost]
        if {$slow eq "kept"} {
            incr kept
        } elseif {$slow ne "none"} {
            $inst swapMaster $slow
            incr on_path
        }
    }
    puts "eco: $swapped launching registers and $on_path cells on paths from ports, tile pins and R registers swapped to R for hold, $kept kept for their setup slack"
    return [expr {$swapped + $on_path}]
}

# Data slew by flavour: the driver of a net with a pin over its slew limit is swapped to the fastest
# flavour (SL). On the routed top of runs/engine_route_5.rst one AND2x2 drove a long wire, 268 ps at
# its output and 351 ps at the far pin against 320 at SS; a buffer there cost a detailed route of
# the whole top. What the swaps leave goes to the buffer repair below.
proc swap_driver_flavour_for_slew {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "eco: slew violator $name not found"
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
    set swapped 0
    dict for {name inst} $drivers {
        if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem flavour]} {
            set fast [[ord::get_db] findMaster ${stem}SL]
            if {$fast ne "NULL"} {
                $inst swapMaster $fast
                incr swapped
            }
        }
    }
    puts "eco: [dict size $drivers] drivers of nets over their slew limit, $swapped swapped to SL"
}

# The swaps come ahead of the incremental global route: inside it, the global router takes the
# nets of a swapped cell for changed and takes up their detailed wires at its end, which left 85
# nets unrouted on the top of runs/engine_route_5.rst.
if {[info exists eco_flavour_setup_cost]} {
    swap_driver_flavour_for_slew
    # a path whose register became R in one round may need its cells in the next
    for {set round 0} {$round < 3} {incr round} {
        if {![swap_launch_flavour $eco_hold_margin $setup_margin $eco_flavour_setup_cost]} {
            break
        }
    }
}

# Setup by flavour too, ahead of the same route: the cells between the start and the end of a path
# under 0 at SS are swapped to the fastest flavour (SL), each while its own hold slack keeps the
# margin plus what the swap costs. The timing repair's own flavour moves could not be used: before
# the incremental route they stop the session in the global router's callback (signal 11), and
# after it two swaps on the routed top of runs/signoff_4.rst (scan_in[12] into an SI pin, -9.1 ps)
# took the wires of 3 nets up, so that the whole top was routed again.
proc swap_path_flavour_for_setup {hold_margin hold_cost} {
    set path_cells {}
    # under 0 strictly: the lockup latches borrow and read exactly 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max -0.05] {
        set end_inst ""
        set end [get_property $path endpoint]
        if {![$end is_top_level_port]} {
            set end_inst [get_full_name [$end instance]]
        }
        set start [get_property $path startpoint]
        set started 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {$pin eq $start} {
                set started 1
            }
            if {!$started || [$pin is_top_level_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[$inst getName] ne $end_inst && [$inst isCore]} {
                dict set path_cells [$inst getName] $inst
            }
        }
    }
    set swapped 0
    set kept 0
    dict for {name inst} $path_cells {
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem flavour]} {
            continue
        }
        set fast [[ord::get_db] findMaster ${stem}SL]
        if {$fast eq "NULL"} {
            continue
        }
        set hold INF
        foreach pin [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"] {
            set slack [get_property $pin slack_min]
            if {$slack ne "INF" && ($hold eq "INF" || $slack < $hold)} {
                set hold $slack
            }
        }
        if {$hold ne "INF" && $hold < $hold_margin + $hold_cost} {
            incr kept
            continue
        }
        $inst swapMaster $fast
        incr swapped
    }
    puts "eco: $swapped cells on paths under 0 at SS swapped to SL for setup, $kept kept for their hold slack"
    return $swapped
}

# One pass: after a swap the swapped cells' nets lose their extracted parasitics until the
# incremental route below, so the timing read in between is not to be trusted.
if {[info exists eco_flavour_hold_cost] && [sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
    swap_path_flavour_for_setup $eco_hold_margin $eco_flavour_hold_cost
}

dict for {name master} $early_clock_swaps {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    puts "eco: clock buffer $name swapped to $master"
}

# After a round whose cells were routed, the new wires move hold by a few picoseconds, and a second
# round mends that by flavour swaps alone, since any new cell would need another route.
if {[info exists ::env(ECO_SWAPS_ONLY)]} {
    puts "eco: hold WNS after the swaps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
    file delete $build/5_4_eco.odb $build/5_4_eco_preroute.odb
    write_db $build/5_4_eco.odb
    exit
}

global_route -start_incremental

set removed_hold {}
if {[info exists eco_trim_hold_margin]} {
    set removed_hold [take_out_hold_cells $eco_trim_hold_margin $setup_margin $eco_flavour_setup_cost $eco_trim_limit \
        $eco_trim_fanout $eco_trim_reach]
}

# Clock pin slew on the extracted wires first, so that the timing repair sees the new clock
# buffers: the routed top of runs/engine_route_4.rst had 10 clock pins over sign-off's 60 ps at TT
# (up to 109.7 ps), where the tree and global-route stages had repaired them to 55 ps at SS on
# estimates.
if {[info exists eco_clock_slew_limit]} {
    repair_clock_slew $eco_clock_slew_limit {}
}

# slew, capacitance and fanout, then timing, repaired on the extracted parasitics
set data_slew_margin $slew_margin
if {[info exists eco_slew_margin]} {
    set data_slew_margin $eco_slew_margin
}
repair_data_nets $data_slew_margin
set buffer_hold_margin $eco_hold_margin
if {[info exists eco_buffer_hold_margin]} {
    set buffer_hold_margin $eco_buffer_hold_margin
}
set cells_before_timing [llength [$block getInsts]]
repair_timing -hold -setup_margin $setup_margin -hold_margin $buffer_hold_margin -skip_gate_cloning -verbose
# Setup is repaired only where it is missed: the lockup latches borrow at their D pins and read
# slack 0.0, inside any margin, and rebuffering around them on a routed database stopped the round
# on a net whose global route did not reach all its pins (RSZ-0074, runs/engine_route_5.rst).
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "eco: setup WNS [format %.1f $setup_wns] ps before the setup repair"
if {$setup_wns < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_gate_cloning -verbose
}
# The second electrical repair is for the drivers that new buffers load. With none added it is
# left out: after the timing repair it reads parasitics from the routed database's global routes,
# and on a net whose routes did not reach all its pins it stopped the round (RSZ-0074 on net7690,
# runs/engine_route_5.rst).
# With buffers added it read the same incomplete global route and stopped the round on RSZ-0074
# after one hold buffer (net7690 again, runs/signoff_1.rst), so a stop there is reported and the
# round goes on: the electrical check of sign-off judges the routed result in any case.
if {[llength [$block getInsts]] != $cells_before_timing} {
    if {[catch {repair_data_nets $data_slew_margin} message]} {
        puts "eco: electrical repair after the hold buffers stopped ($message); not repeated"
    }
}

# Lockup latches on the clock of the tile that they feed (lockup_clock.tcl). This comes after the
# repair: on the trunk the latches borrow time at their D pins, which the repair reads as slack 0
# within its margin and tried to rebuffer, and the rebuffering stopped on a net whose guides the
# incremental router had not rebuilt (RSZ-0074, runs/engine_route_2.rst).
set reclocked [clock_lockups_from_tiles $clock_macro_pin]

# Unchanged cells are locked, so that legalization moves only new, resized and moved ones (the clock
# slew repair moves a buffer whose sinks it splits).
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [footprint [[$inst getMaster] getName]] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
join_fences
# New cells keep a site free on either side: abutting untouched flip-flops, two hold buffers left
# the scan-enable pins beside them without an access point, and the detailed router stopped
# (DRT-1231, runs/engine_route_2.rst), even with the neighbours' wires taken up.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new_cells [sta::find_instance [$inst getName]]
    }
}
if {[llength $new_cells]} {
    set_placement_padding -instances $new_cells -left 1 -right 1
}
# The SRAM pin channels have no rows, so a hold buffer that repair puts at an SRAM pin needs a
# longer move than the legalizer's default (DPL-0036 on the routed top of runs/engine_route_2.rst):
# the level's placement limit is used, as in the top's clock-tree stage. Should a new cell still
# find no free site among the locked ones, all cells are freed, and the loop below reroutes every
# net on a cell that moved.
set displacement {}
if {[info exists max_displacement]} {
    set displacement [list -max_displacement $max_displacement]
}
if {[catch {detailed_placement {*}$displacement} message]} {
    puts "eco: legalization with unchanged cells locked failed ($message); all cells freed"
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement {*}$displacement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are taken up, so that both routers redo them,
# and so are those of the cells beside them in their rows: with their wires left in place, the
# detailed router found no access point on the scan-enable pins of two untouched flip-flops next
# to new hold buffers and stopped (DRT-1231, runs/engine_route_2.rst).
set touched $reclocked
# the input net of each hold cell taken out now reaches that cell's loads
dict for {name net_name} $removed_hold {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
        dict set touched $net_name $net
    }
}
set changed {}
set buckets {}
set bucket [expr {5 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend buckets [list [$box yMin] [expr {[$box xMin] / $bucket}]] $inst
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [footprint [[$inst getMaster] getName]] [$inst getLocation]]} {
        lappend changed $inst
    }
}
set reach [expr {[$block getDbUnitsPerMicron]}]
set nearby {}
foreach inst $changed {
    dict set nearby [$inst getName] $inst
    set box [$inst getBBox]
    for {set column [expr {([$box xMin] - $reach) / $bucket - 1}]} {$column <= ([$box xMax] + $reach) / $bucket} {incr column} {
        if {![dict exists $buckets [list [$box yMin] $column]]} {
            continue
        }
        foreach other [dict get $buckets [list [$box yMin] $column]] {
            set near [$other getBBox]
            if {[$near xMax] >= [$box xMin] - $reach && [$near xMin] <= [$box xMax] + $reach && [$other isCore]} {
                dict set nearby [$other getName] $other
            }
        }
    }
}
dict for {name inst} $nearby {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $changed] cells new, resized or moved, [dict size $nearby] with their neighbours"
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental

# cells that the round added, resized or moved, for the routing step's reports
set list [open $build/reports/5_4_eco_changed.txt w]
foreach inst $changed {
    puts $list [$inst getName]
}
close $list

# A net that lost its wires without being taken up here goes to the detailed route too: the
# incremental global router takes up the wires of every net on a cell whose master the repairs
# changed, flavour swaps among them (85 nets on the top of runs/engine_route_5.rst, before the
# swaps moved ahead of it).
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        dict set touched [$net getName] $net
        incr unrouted
    }
}
puts "eco: $unrouted more nets without wires after the global route, routed with the rest"

# A round that added and moved nothing needs no routing, which costs about as much as the first
# route; flavour swaps keep every pin.
file delete $build/5_4_eco.odb $build/5_4_eco_preroute.odb $build/5_4_eco_incremental
if {![llength $changed] && ![dict size $touched]} {
    puts "eco: no cell added or moved, the routed wires stand (flavour swaps need none)"
    write_db $build/5_4_eco.odb
} else {
    # A round that took cells out, swapped flavours and added or moved no more than a few cells
    # has the detailed router keep the routed wires and route only the nets without them. The
    # stops on untouched pins (DRT-1231) came in rounds with hundreds of new hold buffers beside
    # flip-flops, and eco_route.tcl routes the whole top from its guides should one come.
    set incremental_cells 0
    if {[info exists eco_incremental_cells]} {
        set incremental_cells $eco_incremental_cells
    }
    if {[llength $changed] <= $incremental_cells} {
        close [open $build/5_4_eco_incremental w]
        puts "eco: [llength $changed] cells added or moved, so the detailed route keeps the routed wires"
    }
    write_db $build/5_4_eco_preroute.odb
}
