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

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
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
    # The result registers stand in the rows along the pin edge, where the pins' wires crowd the
    # tracks, so the new cells go 20 rows further in.
    lassign [[dict get $found 0] getLocation] x y
    set near [list $x [expr {$y + 20 * $row_height}]]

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

# The detailed router reads 254 spacing markers between clock nets and the M1 and M2 rails on the
# released tile unchanged, which the sign-off deck passes (runs/tile_eco_1.rst). Left free, it
# reroutes the nets at those markers all over the tile without end, and held fixed everywhere, it
# cannot make room for the changed nets. So every net is held fixed except the changed ones and the
# data nets of the cells within 2 um of the new cells, the result registers and their drivers,
# which the router may move aside. Clock nets stay fixed there too.
set window {}
set anchors $added
dict for {slot found} $registers {
    for {set bit 0} {$bit < 8} {incr bit} {
        set register [dict get $found $bit]
        lappend anchors $register
        set driver [[[$register findITerm D] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            lappend anchors [$driver getInst]
        }
    }
}
set margin [expr {2 * $dbu}]
set boxes {}
foreach inst $anchors {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set free {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach window_box $boxes {
        lassign $window_box x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            set near 1
            break
        }
    }
    if {!$near} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            dict set free [$net getName] $net
        }
    }
}
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $free [$net getName]]} {
        $net setWireType FIXED
        lappend held $net
    }
}
puts "eco: [llength $held] nets held fixed, [dict size $free] free near the change"
detailed_route -output_drc $build/reports/5_4_eco_drc.rpt -droute_end_iter 1 -verbose 1
foreach net $held {
    $net setWireType ROUTED
}

# Every marker that the router leaves must lie between nets that the ECO did not touch.
set drc [open $build/reports/5_4_eco_drc.rpt]
set text [read $drc]
close $drc
set markers 0
set on_touched 0
foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    incr markers
    foreach source [split $sources { }] {
        if {[regexp {^net:(.*)$} $source -> name] && [dict exists $touched [string map {\\/ /} $name]]} {
            incr on_touched
            puts "eco: marker on a changed net: $sources"
            break
        }
    }
}
puts "eco: $markers router markers, $on_touched of them on changed nets"
if {$on_touched} {
    error "eco: $on_touched router markers on changed nets"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $build/5_4_eco.odb
