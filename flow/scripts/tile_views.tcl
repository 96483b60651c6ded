source flow/scripts/session.tcl

# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
set stage 6_final
if {[info exists ::env(FLOW_VIEWS_STAGE)]} {
    set stage $::env(FLOW_VIEWS_STAGE)
}
set views $build/views
if {[info exists ::env(FLOW_VIEWS_DIR)]} {
    set views $::env(FLOW_VIEWS_DIR)
}
read_db $build/$stage.odb
if {$stage eq "6_final"} {
    set ::clock_tree_built 1
    read_sdc flow/constraints/$level.sdc
    read_spef $build/6_final_$role.spef
} else {
    # after the tree stage the clock is propagated, so the early views carry the tree's latency
    if {$stage eq "5_1_cts"} {
        set ::clock_tree_built 1
    }
    read_sdc flow/constraints/$level.sdc
    source $platform/setRC.tcl
    # clock wires at the layer that the tree stage estimates them on, as in clock_tree.tcl
    if {$stage eq "5_1_cts"} {
        set_wire_rc -clock -layer $clock_wire_layer
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    estimate_parasitics -placement
}

file mkdir $views
write_timing_model -library_name ${level}_$role -cell_name $level $views/${level}_$role.lib
# The obstructions that write_abstract_lef draws end where the tile's shapes end, which moves with
# routing (x from 0.895 um routed, 1.08 um after the tree stage). The top is floorplanned on the
# views of the tree stage and routed against the routed tile's, and its database keeps the first
# abstract, so each obstruction is widened to the whole outline: both abstracts are then the same
# file, and the top routes nothing over the tile below M7.
proc write_tile_lef {path} {
    write_abstract_lef -bloat_occupied_layers $path
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [format "RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set obstructions 0
    set widened 0
    set out {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstructions 1
        } elseif {$obstructions && [regexp {^\s*END\s*$} $line]} {
            set obstructions 0
        } elseif {$obstructions && [regexp {^(\s*)RECT\s} $line -> indent]} {
            set line "$indent$outline"
            incr widened
        }
        lappend out $line
    }
    if {$widened == 0} {
        error "write_tile_lef: no obstruction found in $path"
    }
    set file [open $path w]
    puts -nonewline $file [join $out "\n"]
    close $file
    puts "write_tile_lef: $widened obstructions widened to the outline"
}
if {$corner eq "SS"} {
    write_tile_lef $views/$level.lef
}
