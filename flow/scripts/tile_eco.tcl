source flow/scripts/session.tcl
source flow/scripts/stage_report.tcl

# The routed tile of release 1.0.1 is the input. The session runs in the copy of the project under
# build/eco, so $build is the ECO'd tile's folder and ECO_BASE the released tile's.
set base $::env(ECO_BASE)
read_db $base/6_final.odb
source flow/scripts/scenes.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc
read_spef -corner slow $base/6_final_slow.spef
read_spef -corner fast $base/6_final_fast.spef
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/scripts/tile_eco_paths.tcl
set registers [result_registers $block]
report_result_paths $registers $build/reports/5_4_eco_paths_before.txt

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
}

# The global router takes the routed nets as they are, so that only the nets changed below get
# new guides.
global_route -start_incremental

# h of -128 to -127
# The D pin of each result register carries slot_active ? h : 0, so the new bit 0 is D[0] or
# (D[7] and no other bit set), which is zero in an inactive slot as before. No register is added.
proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: cell $name not found"
    }
    return $master
}
set any_low_master [find_master OR4x1_ASAP7_75t_L]
set none_master [find_master NOR3x1_ASAP7_75t_L]
set floor_master [find_master AO21x1_ASAP7_75t_L]

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    return $net
}

proc new_cell {master name near} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "eco: cell $name exists"
    }
    $inst setLocation {*}$near
    $inst setPlacementStatus PLACED
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

# cell area in 1 um bins, fillers already taken out
set bins {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set bin [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
    dict incr bins $bin [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set core [$block getCoreArea]

proc sparse_spot {x y} {
    global bins dbu core
    set best {}
    set best_score {}
    for {set dx -8} {$dx <= 8} {incr dx} {
        for {set dy -8} {$dy <= 8} {incr dy} {
            set cx [expr {$x / $dbu + $dx}]
            set cy [expr {$y / $dbu + $dy}]
            if {$cx * $dbu < [$core xMin] + 2 * $dbu || $cx * $dbu > [$core xMax] - 4 * $dbu
                || $cy * $dbu < [$core yMin] + 2 * $dbu || $cy * $dbu > [$core yMax] - 4 * $dbu} {
                continue
            }
            set area 0
            for {set i -2} {$i < 2} {incr i} {
                for {set j -2} {$j < 2} {incr j} {
                    set key [list [expr {$cx + $i}] [expr {$cy + $j}]]
                    if {[dict exists $bins $key]} {
                        incr area [dict get $bins $key]
                    }
                }
            }
            set score [list $area [expr {abs($dx) + abs($dy)}]]
            if {$best eq "" || [lindex $score 0] < [lindex $best_score 0]
                || ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
                set best [list [expr {$cx * $dbu}] [expr {$cy * $dbu}]]
                set best_score $score
            }
        }
    }
    return $best
}

set added {}
set touched {}
dict for {slot found} $registers {
    set pipe [dict get $found pipe]
    set data {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set net [[[dict get $found $bit] findITerm D] getNet]
        if {$net eq "NULL"} {
            error "eco: slot $slot bit $bit has no D net"
        }
        lappend data $net
        dict set touched [$net getName] $net
    }
    # The new cells go to the least filled 4 um square within 8 um of their registers and the
    # registers' drivers, because the rows along the pin edge, where the registers stand, leave
    # the router no room for their nets.
    set sum_x 0
    set sum_y 0
    set count 0
    for {set bit 0} {$bit < 8} {incr bit} {
        set register [dict get $found $bit]
        foreach inst [list $register [[[[$register findITerm D] getNet] getFirstOutput] getInst]] {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    set near [sparse_spot [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    # the chosen square counts as full for the next slot
    lassign $near x y
    dict incr bins [list [expr {$x / $dbu}] [expr {$y / $dbu}]] [expr {16 * $dbu * $dbu}]

    set any_low_net [new_net $pipe/eco_h_any_low]
    set none_net [new_net $pipe/eco_h_none_below_sign]
    set floor_net [new_net $pipe/eco_h_floor]

    set any_low [new_cell $any_low_master $pipe/eco_h_any_low_or $near]
    connect $any_low A [lindex $data 1]
    connect $any_low B [lindex $data 2]
    connect $any_low C [lindex $data 3]
    connect $any_low D [lindex $data 4]
    connect $any_low Y $any_low_net

    set none [new_cell $none_master $pipe/eco_h_none_below_sign_nor $near]
    connect $none A $any_low_net
    connect $none B [lindex $data 5]
    connect $none C [lindex $data 6]
    connect $none Y $none_net

    set floor [new_cell $floor_master $pipe/eco_h_floor_ao $near]
    connect $floor A1 [lindex $data 7]
    connect $floor A2 $none_net
    connect $floor B [lindex $data 0]
    connect $floor Y $floor_net

    set d_pin [[dict get $found 0] findITerm D]
    $d_pin disconnect
    $d_pin connect $floor_net

    foreach net [list $any_low_net $none_net $floor_net] {
        dict set touched [$net getName] $net
    }
    lappend added $any_low $none $floor
}

# Every existing cell is locked, so that legalization moves the new cells alone.
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [dict get $before $name]
    }
}
check_placement -verbose

set report [open $build/reports/5_4_eco_cells.txt w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report

# Wires of the changed nets are taken up, so that both routers redo them; no other net is touched.
set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: [llength $added] cells added, $rerouted nets rerouted"
global_route -end_incremental

write_db $build/5_4_eco_preroute.odb
set nets_file [open $build/reports/5_4_eco_nets.txt w]
foreach name [dict keys $touched] {
    puts $nets_file $name
}
close $nets_file
