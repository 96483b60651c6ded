set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUTPUT)
file mkdir $output

# Liberty
# Each corner's model is written from the level timed flat in sta, every tile copy read as the
# tile's netlist with its own parasitics, so that no block's model stands inside it.
# write_timing_model sets the SDC's derates aside, so its arcs are nominal. Each arc is then set to
# the figure of the same timing with the derates and the budgets' BUFx2 driving cell on every
# input, clk included (scripts/port_figures.tcl).
if {$view eq "liberty"} {
    set level $::env(FLOW_LEVEL)
    set build build/$level
    set platform $::env(FLOW_HOME)/platforms/asap7
    set corner $::env(FLOW_CORNER)
    set role [dict get {SS slow TT typical FF fast} $corner]
    source flow/$level/settings.tcl
    source scripts/port_figures.tcl
    suppress_msg 1212

    # cells and macros
    # The kit ships two RVT SIMPLE files at FF under one library name. The older one is read.
    foreach vt $vt_tags {
        set groups {}
        foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*]] {
            regexp {^asap7sc7p5t_([A-Z]+)_} [file tail $lib] -> group
            if {![dict exists $groups $group]} {
                dict set groups $group $lib
            }
        }
        foreach lib [dict values $groups] {
            read_liberty $lib
        }
    }
    set blocks {}
    foreach lib $macro_libs {
        if {[regexp {^build/([^/]+)/} $lib -> block]} {
            lappend blocks $block
        } else {
            read_liberty $lib
        }
    }

    # netlists and parasitics
    foreach block $blocks {
        read_verilog build/$block/6_final.v
    }
    read_verilog $build/6_final.v
    link_design $level

    set ::clock_tree_built 1
    set ::SIGNOFF_MODE views
    read_sdc flow/constraints/$level.sdc
    read_spef $build/6_final_$role.spef
    foreach block $blocks {
        foreach instance [get_cells -hierarchical -filter "ref_name == $block"] {
            read_spef -path [get_full_name $instance] build/$block/6_final_$role.spef
        }
    }

    # The figures are timed before write_timing_model runs. It sets the port loads aside, and a load
    # put back on parasitics already reduced without it is timed short (7 ps at a tile output at
    # SS). The model it writes afterwards counts the 10 fF twice on its outputs, so it serves only
    # as the form that the figures fill.
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    figures_launch_ideal clk
    set inputs [figures_inputs clk]
    set outputs [figures_outputs clk]
    set tree [figures_clock_tree clk]
    dict for {side edges} $tree {
        dict for {edge entry} $edges {
            puts [format "clock tree %s %s %.1f ps at %s" $side $edge {*}$entry]
        }
    }

    set work $::env(HANDOFF_WORK)/liberty
    file mkdir $work
    set form $work/${level}_$role.form.lib
    write_timing_model -library_name ${level}_$role -cell_name $level $form

    # A clock-to-output arc holds the latest delay, which a parent's hold check also reads. The
    # widest gap to the earliest delay of each output group is the margin that check needs.
    set spread {}
    dict for {port sides} $outputs {
        set group [regsub {\[[0-9]+\]$} $port {}]
        foreach edge {rise fall} {
            set gap [expr {[dict get $sides max $edge] - [dict get $sides min $edge]}]
            if {![dict exists $spread $group] || $gap > [dict get $spread $group]} {
                dict set spread $group $gap
            }
        }
    }
    set file [open $work/${level}_$role.output_spread.txt w]
    dict for {group gap} $spread {
        puts $file [format "%s %.1f" $group $gap]
    }
    close $file

    # The clock-to-output tables are set to the flat figure at the budgets' 10 fF. Away from it they
    # keep the slope of write_timing_model's table, 5% steeper above 10 fF for the late derate,
    # because a load changed after the parasitics are read is not timed as it would be from the start.
    set count [figures_write_liberty $form $output/${level}_$role.lib $inputs $outputs $tree 10.0 1.05]
    puts "$level $corner: $count values set from the flat figures"
    exit
}

source flow/scripts/session.tcl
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

set ::clock_tree_built 1

# The constraints of a mode are resolved on the extracted layout, so that the register that stands
# for the mean clock arrival is chosen with its wire delays.
if {$view ne "constraints"} {
    error "HANDOFF_VIEW must be abstract, liberty or constraints, not $view"
}
read_spef $build/6_final_$role.spef
read_sdc flow/constraints/$level.sdc
write_sdc -no_timestamp -digits 3 $output/${level}_$::env(SIGNOFF_MODE).sdc
