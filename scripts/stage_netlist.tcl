source flow/scripts/session.tcl

set stage $::env(MEASURE_STAGE)
set output $::env(MEASURE_OUTPUT)
read_db $build/$stage.odb
source $platform/setRC.tcl
if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
}

# taps, fillers and decaps have no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
file mkdir $output
write_verilog -remove_cells $physical $output/$level.v

# Placement estimates stand in for extraction until the routed databases exist.
estimate_parasitics -placement -spef_file $output/$level.spef
