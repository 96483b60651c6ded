# Trunk probe: how the tile pins' clock arrival at SS (with the constraints' 5% late derate) moves
# with the trunk's cells, its stages and its wire, at placement estimates. It reads the top's clock
# tree before repair (5_1_cts_tree.odb), edits a copy in memory and writes nothing. The figures of
# runs/engine_trunk_1.rst come from it:
#   FLOW_LEVEL=lstm_engine FLOW_STAGE=probe FLOW_DONT_USE='' openroad -no_init -no_splash -threads 4 -exit flow/probes/trunk_probe.tcl
source flow/scripts/session.tcl
read_db $build/5_1_cts_tree.odb
source flow/scripts/scenes.tcl
read_sdc flow/constraints/$level.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report {tag} {
    estimate_parasitics -placement
    set arrivals {}
    foreach tile {0 1 2 3 4 5 6 7} {
        lappend arrivals [format %.1f [get_property [get_pins u_tile_$tile/clk] arrival_max_rise]]
    }
    set arrivals [lsort -real $arrivals]
    puts [format "VARIANT %-28s tile pins min %s max %s ps, slew at u_tile_0 %.1f ps" $tag \
        [lindex $arrivals 0] [lindex $arrivals end] [get_property [get_pins u_tile_0/clk] slew_max_rise]]
}
proc masters {names master} {
    foreach name $names {
        [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
}
proc bypass {name} {
    set inst [[ord::get_db_block] findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# stages per input, for the record
foreach name {clock_trunk_0 clock_trunk_1 clock_trunk_2 clock_trunk_3 clock_trunk_4} {
    estimate_parasitics -placement
    puts [format "STAGE %-14s input %.1f output %.1f ps" $name [get_property [get_pins $name/A] arrival_max_rise] \
        [get_property [get_pins $name/Y] arrival_max_rise]]
}

set rest {clock_trunk_1 clock_trunk_2 clock_trunk_3 clock_trunk_4 clock_trunk_5 clock_trunk_6 clock_trunk_7 clock_trunk_8}
set all [concat clock_trunk_0 $rest]
report "BUFx12f (as built)"
masters $all BUFx16f_ASAP7_75t_SL
report "BUFx16f"
masters $all BUFx24_ASAP7_75t_SL
report "BUFx24"
masters $all BUFx12f_ASAP7_75t_SL
masters $rest INVx13_ASAP7_75t_SL
report "INVx13 after the root"
masters $rest INVx11_ASAP7_75t_SL
report "INVx11 after the root"
masters $rest BUFx12f_ASAP7_75t_SL

# wire: the clock wire's resistance and capacitance per um in place of M6's
foreach {r c} {0.0024 0.28 0.0024 0.35 0.0035 0.30 0.0035 0.38} {
    set_wire_rc -clock -resistance $r -capacitance $c
    report "wire r $r c $c"
}
set_wire_rc -clock -layer $clock_wire_layer

# fewer stages
foreach name {clock_trunk_4 clock_trunk_5 clock_trunk_7 clock_trunk_8} {
    bypass $name
}
report "no second tree level"
masters {clock_trunk_3 clock_trunk_6} BUFx24_ASAP7_75t_SL
report "no second level, BUFx24"
foreach name {clock_trunk_3 clock_trunk_6} {
    bypass $name
}
report "centre buffer only, BUFx24"
