source flow/scripts/session.tcl

set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUTPUT)
file mkdir $output

read_db $build/6_final.odb

# LEF and netlists need no timing
# The tile's abstract is the one that the top was built and signed off with, whose obstructions
# tile_views.tcl widens to the whole outline. Written here afresh, they would stop at the tile's
# shapes (x from 0.895 um) and leave a parent room to route inside the outline.
if {$view eq "abstract"} {
    if {$level eq "lstm_tile"} {
        file copy -force $build/views/$level.lef $output/$level.lef
    } else {
        write_abstract_lef -bloat_occupied_layers $output/$level.lef
    }

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $output/$level.v
    write_verilog -include_pwr_gnd -remove_cells $physical $output/${level}_pwr.v
    exit
}

# Liberty comes from the SDC's views mode, which sets no driving cell. Its SDC is read ahead of the
# parasitics, as in tile_views.tcl: once the port loads have gone into the reduced parasitics,
# write_timing_model cannot take them off, and every clock-to-output table counts the 10 fF twice.
set ::clock_tree_built 1
if {$view eq "liberty"} {
    set ::SIGNOFF_MODE views
    read_sdc flow/constraints/$level.sdc
    read_spef $build/6_final_$role.spef
    write_timing_model -library_name ${level}_$role -cell_name $level $output/${level}_$role.lib
    exit
}

# The constraints of a mode are resolved on the extracted layout, so that the register that stands
# for the mean clock arrival is chosen with its wire delays.
if {$view ne "constraints"} {
    error "HANDOFF_VIEW must be abstract, liberty or constraints, not $view"
}
read_spef $build/6_final_$role.spef
read_sdc flow/constraints/$level.sdc
write_sdc -no_timestamp -digits 3 $output/${level}_$::env(SIGNOFF_MODE).sdc
