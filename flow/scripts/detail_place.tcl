source flow/scripts/session.tcl

read_db $build/4_global.odb
read_sdc flow/constraints/$level.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(FLOW_DONT_USE)

# electrical repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [get_lib_pins */TIELO*/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHI*/H]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# every supply pin on its net
set open {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lindex $open 0]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_place.odb
