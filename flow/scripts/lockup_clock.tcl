# Each scan lockup latch is clocked from the net that clocks the tile it feeds, that is from the
# trunk. The tree builder hung the latches on whatever register leaf lay nearest them, below the
# tiles: on the routed top of runs/engine_route_2.rst that leaf came 652 ps late at SS, and the
# half cycle from the latch to the tile's scan_in missed setup by 1.3 ps in func mode. On the
# trunk (about 280 ps) the latch opens half a cycle after the tile's clock pin and closes with it:
# a top register launches at its own arrival, 500 ps or more, long after the latch has closed on
# that edge, so the latch takes the data at the falling edge and the tile's registers take it at
# the next rising one, with hundreds of picoseconds to spare on both sides. Clocked from the
# feeding register's own leaf, a gated and later one, the latch missed by 52 ps (runs/engine_route_2.rst).
# Returns the nets whose pins changed, by name.
proc clock_lockups_from_tiles {macro_pin} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        if {![string match scan_lockup_* [$inst getName]]} {
            continue
        }
        set clock NULL
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set clock [[[$iterm getInst] findITerm $macro_pin] getNet]
                set tile [[$iterm getInst] getName]
            }
        }
        if {$clock eq "NULL"} {
            error "[$inst getName] feeds no clocked block"
        }
        set latch_clock [$inst findITerm CLK]
        set old [$latch_clock getNet]
        if {$old eq $clock} {
            continue
        }
        $latch_clock disconnect
        $latch_clock connect $clock
        dict set changed [$clock getName] $clock
        puts "[$inst getName] clocked from [$clock getName], the clock of $tile"
        # the old leaf, and its buffers up the tree while they drive nothing
        set changed [dict merge $changed [prune_clock_net $old]]
    }
    # a net kept for one latch may have lost its last load to a later one
    set kept {}
    dict for {name net} $changed {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set kept $name $net
        }
    }
    return $kept
}

# Clock buffers left without loads are taken out, up the tree from the given net. Returns the
# surviving net whose pins changed, by name.
proc prune_clock_net {net} {
    set changed {}
    while {$net ne "NULL"} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]]} {
            dict set changed [$net getName] $net
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            dict set changed [$net getName] $net
            break
        }
        set buffer [$driver getInst]
        set next [[$buffer findITerm A] getNet]
        puts "clock buffer [$buffer getName] left without loads, taken out"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $next
    }
    return $changed
}

# Clock pins whose slew at SS is over the limit get a stronger driver on their net, the next size
# of the same cell, in three rounds at most, each after a new estimate of the given kind; with no
# estimate, one round. Sign-off holds clock pins to 60 ps at TT, which the
# routed top of runs/engine_route_2.rst missed on 4 pins (63.4 ps) that no stage repaired.
# A clock buffer at its largest size that still leaves a pin over the limit has sinks too far
# apart: on the routed top of runs/engine_route_4.rst ten such leaves (BUFx24 among them) left
# clock pins at up to 109.7 ps at TT, against 60. Its sinks are split in two along the longer side
# of their box; a copy of the buffer, fed from the same net, drives the far half from that half's
# centre, and the buffer moves to the centre of the near half. Both stay at the same depth of the
# tree. The stage's legalization places them.
proc split_clock_driver {inst} {
    set block [ord::get_db_block]
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
        return 0
    }
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} {
            continue
        }
        set box [$iterm getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    if {[llength $sinks] < 2} {
        return 0
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sinks [lsort -integer -index $index $sinks]
    set half [expr {[llength $sinks] / 2}]
    set near [lrange $sinks 0 [expr {$half - 1}]]
    set far [lrange $sinks $half end]
    set master [$inst getMaster]
    set name [$inst getName]_split
    for {set count 1} {[$block findInst $name] ne "NULL"} {incr count} {
        set name [$inst getName]_split$count
    }
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block ${name}_clk]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [$input getNet]
    [$copy findITerm Y] connect $copy_net
    foreach sink $far {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $copy_net
    }
    foreach {part cell} [list $near $inst $far $copy] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 0}]] / [llength $part] - [$master getWidth] / 2}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part] - [$master getHeight] / 2}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    return 1
}

# A clock buffer at its largest size with a single sink far away (the reset pipe's first register,
# placed at the reset port in a corner of the top, 80 to 150 um from its leaf) cannot be split: a
# copy of it goes halfway along the way to the sink and drives the sink, so each wire is halved.
proc repeat_clock_driver {inst} {
    set block [ord::get_db_block]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    set net [$output getNet]
    set sinks [lsearch -all -inline -not -exact [$net getITerms] $output]
    if {[llength $sinks] != 1} {
        return 0
    }
    set sink [lindex $sinks 0]
    set master [$inst getMaster]
    set name [$inst getName]_repeat
    for {set count 1} {[$block findInst $name] ne "NULL"} {incr count} {
        set name [$inst getName]_repeat$count
    }
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block ${name}_clk]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $net
    $sink disconnect
    $sink connect $copy_net
    [$copy findITerm Y] connect $copy_net
    set from [$inst getBBox]
    set to [$sink getBBox]
    set x [expr {([$from xMin] + [$to xMin]) / 2}]
    set y [expr {([$from yMin] + [$to yMin]) / 2}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    return 1
}

proc repair_clock_slew {limit_ps estimate} {
    set block [ord::get_db_block]
    set masters [dict create]
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^([A-Z]+)x([0-9]+)([a-z]*)_(ASAP7_.*)$} [$master getName] -> family drive variant suffix]} {
                dict lappend masters [list $family $suffix] [list $drive $variant $master]
            }
        }
    }
    for {set round 0} {$round < 3} {incr round} {
        set drivers {}
        foreach pin [get_pins -hierarchical -filter "lib_pin_name == CLK"] {
            if {[get_property $pin slew_max] <= $limit_ps} {
                continue
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver ne "NULL"} {
                dict set drivers [[$driver getInst] getName] [$driver getInst]
            }
        }
        set resized 0
        set split 0
        set repeated 0
        dict for {name inst} $drivers {
            set current [[$inst getMaster] getName]
            if {![regexp {^([A-Z]+)x([0-9]+)([a-z]*)_(ASAP7_.*)$} $current -> family drive variant suffix]} {
                continue
            }
            set next {}
            foreach candidate [lsort -integer -index 0 [dict get $masters [list $family $suffix]]] {
                lassign $candidate size size_variant master
                if {$size > $drive && $size_variant eq $variant} {
                    set next $master
                    break
                }
            }
            if {$next ne ""} {
                $inst swapMaster $next
                incr resized
            } elseif {[split_clock_driver $inst]} {
                incr split
            } elseif {[repeat_clock_driver $inst]} {
                incr repeated
            }
        }
        puts "clock slew round $round: [dict size $drivers] drivers of pins over $limit_ps ps at SS, $resized resized, $split split, $repeated repeated"
        set resized [expr {$resized + $split + $repeated}]
        if {!$resized || $estimate eq ""} {
            break
        }
        estimate_parasitics $estimate
    }
}

# Electrical repair of the data nets. At a level that sets repair_skips_clock_nets, the clock nets
# are held untouched meanwhile: at the top's tree stage repair_design put four long-wire buffers on
# the net from the clock root and one on a leaf, whose clock pin then had 150 ps of slew, and the
# reset pipe's first register missed hold by 94 ps behind that leaf (runs/engine_cts_7.rst).
proc repair_data_nets {margin} {
    global repair_skips_clock_nets
    set held {}
    if {[info exists repair_skips_clock_nets] && $repair_skips_clock_nets} {
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend held $net
            }
        }
        puts "repair_design: [llength $held] clock nets held"
    }
    repair_design -slew_margin $margin -cap_margin $margin
    foreach net $held {
        $net setDoNotTouch 0
    }
}
