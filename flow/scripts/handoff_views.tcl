set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUTPUT)
file mkdir $output

# Liberty
# Each corner's model is written from the level timed flat in sta, every tile copy read as the
# tile's netlist with its own parasitics, so that no block's model stands inside it.
# write_timing_model sets the SDC's derates aside, so its arcs are nominal. Each arc is then set to
# the figure of the same timing with the derates and the budgets' BUFx2 driving cell on every
# input, clk included (scripts/port_figures.tcl). Session liberty times the budgets' 10 fF and
# writes the form, and session liberty_load times the outputs at one load of the form's index.
if {$view in {liberty liberty_load}} {
    set level $::env(FLOW_LEVEL)
    set build build/$level
    set platform $::env(FLOW_HOME)/platforms/asap7
    set corner $::env(FLOW_CORNER)
    set role [dict get {SS slow TT typical FF fast} $corner]
    set work $::env(HANDOFF_WORK)/liberty
    set form $work/${level}_$role.form.lib
    source flow/$level/settings.tcl
    source scripts/port_figures.tcl
    suppress_msg 1212

    # output load
    # The SDC times the clock tree while it is read and the parasitics are reduced at the load of
    # the first timing, so a load set afterwards is not timed as it would be from the start. It is
    # handed to the SDC's own set_load instead.
    if {$view eq "liberty_load"} {
        set point $::env(HANDOFF_LOAD_POINT)
        set form_loads [figures_form_loads $form]
        if {$point < 1 || $point > [llength $form_loads]} {
            error "load $point of $form, which has [llength $form_loads] loads"
        }
        set ::handoff_load [lindex $form_loads $point-1]
        rename set_load sdc_set_load
        proc set_load {args} {
            sdc_set_load {*}[lreplace $args end-1 end-1 $::handoff_load]
        }
    }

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

    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    figures_launch_ideal clk

    if {$view eq "liberty_load"} {
        foreach port [all_outputs] {
            set cap [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
            if {abs($cap - $::handoff_load) > 1e-3} {
                error "[get_full_name $port] has [format %.4f $cap] fF, not $::handoff_load fF"
            }
        }
        set file [open $::env(HANDOFF_LOAD_FIGURES) w]
        puts $file [list load $::handoff_load]
        puts $file [list outputs [figures_outputs clk]]
        close $file
        puts "$level $corner: outputs timed at $::handoff_load fF"
        exit
    }

    # The figures are timed before write_timing_model runs. It sets the port loads aside, and a load
    # put back on parasitics already reduced without it is timed short (7 ps at a tile output at
    # SS). The model that it writes serves only as the form that the figures fill.
    set inputs [figures_inputs clk]
    set outputs [figures_outputs clk]
    set tree [figures_clock_tree clk]
    dict for {side edges} $tree {
        dict for {edge entry} $edges {
            puts [format "clock tree %s %s %.1f ps at %s" $side $edge {*}$entry]
        }
    }
    file mkdir $work
    set file [open $work/${level}_$role.figures.txt w]
    puts $file [list inputs $inputs]
    puts $file [list tree $tree]
    puts $file [list load [expr {[sta::port_ext_pin_cap [lindex [all_outputs] 0] max] * 1e15}]]
    puts $file [list outputs $outputs]
    close $file

    write_timing_model -library_name ${level}_$role -cell_name $level $form
    puts "$level $corner: form written, loads [figures_form_loads $form] fF"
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
