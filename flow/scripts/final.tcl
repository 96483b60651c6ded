source flow/scripts/session.tcl
source flow/scripts/stage_report.tcl

set input 5_3_route
if {[info exists ::env(FLOW_FINAL_INPUT)]} {
    set input $::env(FLOW_FINAL_INPUT)
}
read_db $build/$input.odb
source flow/scripts/scenes.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc

# Fill cells only, because decap cells placed after routing can break spacing to the wires. Every
# threshold voltage gets its own, so that each implant region is filled with its kind.
set fillers {}
foreach vt $vt_tags {
    foreach cell $fill_cells {
        lappend fillers [regsub {_[A-Z]+$} $cell _$vt]
    }
}
filler_placement $fillers
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v

# The kit has one set of extraction rules, so every corner reads the same parasitics. A file is
# written for each corner all the same, because the views and the top read them by corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach scene {slow typical fast} {
    write_spef $build/6_final_$scene.spef
}

read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef
stage_report 6_final
report_design_area
