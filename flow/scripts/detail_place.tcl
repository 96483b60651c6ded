source flow/scripts/session.tcl
source flow/scripts/mirror.tcl

read_db $build/4_global.odb
read_sdc flow/constraints/$level.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(FLOW_DONT_USE)

if {[info exists scan_enable_fanout]} {
    source flow/scripts/scan_enable_tree.tcl
}

# electrical repair
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_tie_fanout -separation 2 [get_lib_pins */TIELO*/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHI*/H]

# Cells that repair inserts inside a fence join no group, and the legalizer cannot move them
# out across the SRAM pin channels, so each one joins the fence it stands in.
proc claim_fenced_cells {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} {
            continue
        }
        set group [lindex [$region getGroups] 0]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach fence [$region getBoundaries] {
                if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
                    $group addInst $inst
                    break
                }
            }
        }
    }
}

# legal placement
# The global placer does not see the rows cut out of the SRAM pin channels, so a few cells land
# there and may need a longer move than the legalizer's default to reach a row.
proc legalize {} {
    global max_displacement
    claim_fenced_cells
    if {[info exists max_displacement]} {
        detailed_placement -max_displacement $max_displacement
    } else {
        detailed_placement
    }
}
legalize

# setup repair on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
legalize
mirror_cells
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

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
