set top $::env(MEASURE_TOP)
set corner $::env(MEASURE_CORNER)
set netlists $::env(MEASURE_NETLISTS)
set top_spef $::env(MEASURE_SPEF)
set block_spef $::env(MEASURE_BLOCK_SPEF)
set parasitics $::env(MEASURE_PARASITICS)
set caveats {
    extracted ""
    estimated ", development run with estimated parasitics"
    none ", development run without parasitics"
}
set caveat [dict get $caveats $parasitics]
set clocks $::env(MEASURE_CLOCKS)
set platform $::env(FLOW_HOME)/platforms/asap7
set role [dict get {SS slow TT typical FF fast} $corner]
source flow/$top/settings.tcl

source scripts/measure_report.tcl

# inputs
set missing {}
foreach file $netlists {
    if {![file exists $file]} {
        lappend missing $file
    }
}
if {[info exists extra_inputs]} {
    foreach file $extra_inputs {
        if {![file exists $file]} {
            lappend missing $file
        }
    }
}
if {$parasitics ne "none"} {
    foreach file [list $top_spef $block_spef] {
        if {$file ne "" && ![file exists $file]} {
            lappend missing $file
        }
    }
    if {$top_spef eq ""} {
        lappend missing "top SPEF (not named)"
    }
}
note "$top at $corner, mode func, $clocks clocks, parasitics $parasitics"
note "netlists $netlists"
if {[llength $missing]} {
    result 0 inputs "missing [join $missing {, }]"
    finish inputs "cannot run without its inputs"
}

# cells and macros
# The kit ships two RVT SIMPLE files at FF under one library name. The older one is read, as in the flow.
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

# The tile is read as its netlist, never as its abstract view, so the flat design times through it.
foreach lib $macro_libs {
    if {![string match build/* $lib]} {
        read_liberty $lib
    }
}

# both levels
foreach file $netlists {
    read_verilog $file
}
link_design $top
set blocks {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "lstm_tile"} {
        lappend blocks [get_full_name $cell]
    }
}
set blocks [lsort -dictionary $blocks]
note "tile instances: [expr {[llength $blocks] ? $blocks : "none"}]"

# parasitics, one SPEF for the top and the tile's own for each copy
if {$parasitics eq "none"} {
    note "no parasitics were read, so wire delays and loads are zero (development run)"
} else {
    note "spef $top_spef"
    read_spef $top_spef
    if {[llength $blocks]} {
        note "spef $block_spef for each tile instance"
    }
    foreach path $blocks {
        read_spef -path $path $block_spef
    }
}
sta::with_output_to_variable text {report_parasitic_annotation}
set unannotated 0
set counted 0
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (?:partially )?unannotated drivers} $line -> count]} {
        incr unannotated $count
        incr counted
    }
}
if {$counted != 2} {
    set unannotated "unknown"
}

# constraints of the top in functional mode, with the clock propagated once the tree is built
set ::SIGNOFF_MODE func
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc flow/constraints/$top.sdc
