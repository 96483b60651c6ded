source flow/scripts/session.tcl

read_db $build/3_scan.odb
read_sdc flow/constraints/$level.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -density $place_density -timing_driven -routability_driven

# Every input enters through a buffer at its pin, so that no port meets logic directly, and at the
# top every output leaves through one too.
buffer_ports -inputs -buffer_cell $port_buffer
if {$buffer_outputs} {
    buffer_ports -outputs -buffer_cell $port_buffer
}

# Scan chains are stitched by location. Each chain takes a band of the core from west to east
# and snakes through an even number of columns in it, so it starts and ends at the same edge:
# the south edge in the tile, and at the top the north edge, where the chain enters its tile.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set chain_length [expr {int(ceil([llength $flops] / double($scan_chains)))}]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/reports/4_scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set west [lindex $members 0 0]
    set band [expr {[lindex $members end 0] - $west + 1}]
    set columns [expr {2 * max(1, round($band / (2.0 * $scan_column_width * $dbu)))}]
    set keyed {}
    foreach member $members {
        lassign $member x y inst
        set column [expr {min($columns - 1, int(($x - $west) * $columns / $band))}]
        set rank [expr {($column % 2) == ($level eq "lstm_engine") ? $y : -$y}]
        lappend keyed [list $column $rank $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    # Neighbours behind different clock gates are clocked apart, and in release 1.1 97% of the hold
    # buffers on scan inputs sat on such steps (runs/cell_causes_1.rst). The flip-flops of one
    # gate therefore follow one another, the gates in the order in which the snake first reaches
    # them.
    set gates {}
    foreach member $ordered {
        dict lappend gates [[[[lindex $member 2] findITerm CLK] getNet] getName] $member
    }
    set ordered [concat {*}[dict values $gates]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$level eq "lstm_engine"} {
        set tile [$block findInst "u_tile_[expr {$chain / 2}]"]
        set tile_input [$tile findITerm "scan_in\[[expr {$chain % 2}]\]"]
        $tile_input disconnect
    }
    foreach member $ordered {
        set inst [lindex $member 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }

    if {$level eq "lstm_engine"} {
        # The chain enters its tile through a lockup latch, open while clk is low, because the
        # tile's registers are clocked later than the top's.
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_cell] "scan_lockup_$chain"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$block findBTerm clk] getNet]
        set into_tile [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$latch findITerm Q] connect $into_tile
        $tile_input connect $into_tile
        lassign [$tile_input getAvgXY] -> x y
        $latch setLocation $x [expr {[[$tile getBBox] yMin] - int(($macro_halo + 1.0) * $dbu)}]
        $latch setPlacementStatus PLACED
    } else {
        # the last QN drives the port through a buffer, in place of the tie-off that the RTL has there
        set port [$block findBTerm "scan_out\[$chain\]"]
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect [$port getNet]
        $buffer setLocation [[$port getBBox] xMin] [[$block getCoreArea] yMin]
        $buffer setPlacementStatus PLACED
    }
    puts $report "chain $chain flops [llength $ordered] columns $columns clock gates [dict size $gates]"
}
close $report

# buffers and ties that the tie-off left without loads
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
            continue
        }
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set loaded [expr {$loaded || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}]
            }
        }
        if {!$loaded} {
            odb::dbInst_destroy $inst
            set swept 1
        }
    }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build/4_global.odb
