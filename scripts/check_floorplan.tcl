set level $::env(FLOW_LEVEL)
set build build/$level
if {[info exists ::env(FLOW_BUILD)]} {
    set build $::env(FLOW_BUILD)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set role slow
set settings flow/$level/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    set settings $::env(FLOW_SETTINGS)
}
source $settings

# targets
# The core width is rounded up to whole width steps and the height is fixed in whole rows, which
# moves the starting utilization by less than 0.5 points, so 1 point is allowed.
set targets [dict create \
    lstm_tile {utilization 60.0 min_layer M2 max_layer M6 supply_pins M6 top_supply M6} \
    lstm_engine {utilization 54.0 min_layer M2 max_layer M7 supply_pins M9 top_supply M9}]
set target [dict get $targets $level]
set tolerance 1.0
set minimum_halo 2.0
set maximum_channel 12.0
set corner_reach 20.0

puts "check_floorplan $level, $build, $settings"
set passes 0
set failures 0
proc result {ok name detail} {
    global passes failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {$ok} {
        incr passes
    } else {
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc is_physical {inst} {
    return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}}]
}

# starting utilization, from the floorplan before scan and placement
set start [odb::dbDatabase_create]
odb::read_db $start $build/2_floorplan.odb
set block [[$start getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    if {![is_physical $inst]} {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
set goal [dict get $target utilization]
result [expr {abs($core_utilization - $goal) <= $tolerance}] settings_utilization \
    "core_utilization $core_utilization, target $goal"
result [expr {abs($utilization - $goal) <= $tolerance}] starting_utilization \
    "[format %.2f $utilization]% of [format %.0f $core_area] um2, target $goal +/- $tolerance"

# the placed design
read_db $build/4_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# routing layers
result [expr {$min_routing_layer eq [dict get $target min_layer] && $max_routing_layer eq [dict get $target max_layer]}] \
    routing_layers "settings $min_routing_layer-$max_routing_layer, target [dict get $target min_layer]-[dict get $target max_layer]"
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_signal} {
                lappend high "[$bterm getName] [$layer getName]"
            }
        }
    }
}
result [expr {![llength $high]}] signal_pin_layers "[llength $high] signal pins above [dict get $target max_layer]"

set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            set name [[$box getTechLayer] getName]
            if {$name ni $supply_layers} {
                lappend supply_layers $name
            }
        }
    }
}
set top_supply [lindex [lsort -dictionary $supply_layers] end]
result [expr {$top_supply eq [dict get $target top_supply]}] supply_layers \
    "grid on [lsort -dictionary $supply_layers], top [dict get $target top_supply]"
if {$level eq "lstm_engine"} {
    result [expr {"M8" in $supply_layers}] supply_mesh "M8 and M9 carry the mesh"
}
set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set pin_layers [lsort -unique $pin_layers]
result [expr {$pin_layers eq [list [dict get $target supply_pins]]}] supply_pins \
    "supply pins on $pin_layers, target [dict get $target supply_pins]"

# pin sides
proc pin_centre {bterm} {
    set box [$bterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    }
    return inside
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set edge [edge_of $bterm]
    lassign [pin_centre $bterm] x y
    if {$level eq "lstm_tile"} {
        set ok [expr {$edge eq "south"}]
        if {$name eq "clk"} {
            set ok [expr {$ok && abs($x - $die_width / 2) <= 1.0}]
        }
    } else {
        switch -glob $name {
            wgt_* {
                set ok [expr {$edge eq "south" && abs($x - $die_width / 2) <= $die_width / 6}]
            }
            emb_* {
                set ok [expr {$edge eq "west"}]
            }
            scan_in* - scan_out* {
                # the north edge, in the channel (or side margin) east of the tile that ends the chain
                regexp {\[(\d+)\]} $name -> bit
                set tile [$block findInst "u_tile_[expr {$bit / 2}]"]
                set ok [expr {$edge eq "north" && $tile ne "NULL"}]
                if {$ok} {
                    set east [um [[$tile getBBox] xMax]]
                    set ok [expr {$x >= $east && $x <= $east + $tile_channel}]
                }
            }
            scan_* {
                set ok [expr {$edge eq "west" && $y <= $die_height / 2}]
            }
            out_* {
                set ok [expr {$edge eq "east"}]
            }
            clk - rst_n {
                set ok [expr {$edge in {south west} && hypot($x, $y) <= $corner_reach}]
            }
            default {
                set ok 0
            }
        }
    }
    if {!$ok} {
        lappend misplaced "$name ($edge [format %.1f $x] [format %.1f $y])"
    }
}
result [expr {![llength $misplaced]}] pin_sides "[llength $misplaced] misplaced [lrange $misplaced 0 3]"
if {$level eq "lstm_engine"} {
    set lowest_emb $die_height
    set highest_scan 0
    foreach bterm [$block getBTerms] {
        lassign [pin_centre $bterm] x y
        if {[string match emb_* [$bterm getName]]} {
            set lowest_emb [expr {min($lowest_emb, $y)}]
        } elseif {[$bterm getName] eq "scan_en"} {
            set highest_scan [expr {max($highest_scan, $y)}]
        }
    }
    result [expr {$highest_scan < $lowest_emb}] scan_pins_south "scan_en ends at $highest_scan um, emb_ pins start at $lowest_emb um"
}

# macros: orientation, halo and channels
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {$level eq "lstm_tile"} {
    result [expr {![llength $macros]}] macros "the tile is logic only, [llength $macros] macros"
} else {
    set turned {}
    foreach macro $macros {
        if {[$macro getOrient] ni {R0 MY}} {
            lappend turned "[$macro getName] [$macro getOrient]"
        }
    }
    result [expr {![llength $turned]}] macro_orientation "[llength $macros] macros, not R0 or MY: $turned"

    set crowded {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [is_physical $inst] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach macro $macros {
            set keepout [$macro getBBox]
            set reach [expr {int($minimum_halo * $dbu)}]
            if {[$box xMax] > [$keepout xMin] - $reach && [$box xMin] < [$keepout xMax] + $reach
                && [$box yMax] > [$keepout yMin] - $reach && [$box yMin] < [$keepout yMax] + $reach} {
                lappend crowded "[$inst getName] at [$macro getName]"
            }
        }
    }
    result [expr {![llength $crowded] && $macro_halo >= $minimum_halo}] macro_halo \
        "halo $macro_halo um, [llength $crowded] cells within $minimum_halo um of a macro [lrange $crowded 0 2]"

    set tiles {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "lstm_tile"} {
            lappend tiles [list [[$macro getBBox] xMin] $macro]
        }
    }
    set tiles [lsort -integer -index 0 $tiles]
    set widest 0.0
    set rows {}
    if {[llength $tiles]} {
        lappend rows [[[lindex $tiles 0 1] getBBox] yMin]
    }
    set channels {}
    for {set i 1} {$i < [llength $tiles]} {incr i} {
        set west [[lindex $tiles [expr {$i - 1}] 1] getBBox]
        set east [[lindex $tiles $i 1] getBBox]
        set channel [um [expr {[$east xMin] - [$west xMax]}]]
        set widest [expr {max($widest, $channel)}]
        lappend channels [format %.2f $channel]
        lappend rows [$east yMin]
    }
    result [expr {[llength $tiles] == 8 && $widest <= $maximum_channel && [llength [lsort -unique $rows]] == 1}] \
        tile_channels "[llength $tiles] tiles, [llength [lsort -unique $rows]] row, channels $channels um from west to east, widest [format %.2f $widest] um, limit $maximum_channel"
}

# scan
# The depth bound only guards against a loop. Repair chains on scan_en ran 66 buffers deep on a
# routed top, and their delay is judged by the timing of mode shift.
proc driver_port {net} {
    for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI"} {
                lappend found $inst
            } elseif {$pin eq "D" && [string match DLL* $master]} {
                lappend nets [[$inst findITerm Q] getNet]
            } elseif {[regexp {^scan_in\[(\d+)\]$} $pin -> bit] && $master eq "lstm_tile"} {
                lappend nets [[$inst findITerm "scan_out\[$bit\]"] getNet]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
    }
    return $found
}

set plain 0
set scan {}
set enable_missed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL)} $master] || ([string match DLL* $master] && ![string match scan_lockup_* [$inst getName]])} {
        incr plain
    } elseif {[string match SDFH* $master]} {
        lappend scan $inst
        if {[driver_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
            incr enable_missed
        }
    }
}
result [expr {!$plain && [llength $scan] && !$enable_missed}] scan_flops \
    "[llength $scan] scan flops, $plain plain flops or latches, $enable_missed SE pins not on scan_en"

set covered 0
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        continue
    }
    set loads [scan_loads [$port getNet]]
    set length 0
    while {[llength $loads] == 1 && [string match "scan_out*" [lindex $loads 0]] == 0 && $length <= [llength $scan]} {
        incr length
        set loads [scan_loads [[[lindex $loads 0] findITerm QN] getNet]]
    }
    if {$loads ne [list "scan_out\[$chain\]"]} {
        lappend broken "chain $chain stops after $length flops at [llength $loads] loads"
    }
    incr covered $length
}
result [expr {![llength $broken] && $covered == [llength $scan]}] scan_chains \
    "$scan_chains chains cover $covered of [llength $scan] scan flops $broken"

puts "check_floorplan: $passes passed, $failures failed"
if {$failures} {
    exit 1
}
