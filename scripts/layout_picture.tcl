set level $::env(FLOW_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set role slow
source flow/$level/settings.tcl

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set output [open $::env(PICTURE_DATA) w]
puts $output "design [$block getName] $::env(PICTURE_DB)"
puts $output "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $output "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# macros
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts $output "macro [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# fences
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    foreach box [$region getBoundaries] {
        puts $output "fence [$group getName] [$region getRegionType] [llength [$group getInsts]]\
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}

# The trunk is traced back from the clock pin of every trunk macro through single-input drivers to
# the port, so the picture shows what was routed, whatever the repairs renamed or resized.
set trunk_insts {}
set trunk_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_trunk_macros} {
        continue
    }
    set net [[$inst findITerm $clock_macro_pin] getNet]
    while {$net ne "NULL" && ![dict exists $trunk_nets [$net getName]]} {
        dict set trunk_nets [$net getName] $net
        if {[llength [$net getBTerms]] > 0} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "trunk net [$net getName] has no driver"
        }
        set repeater [$driver getInst]
        dict set trunk_insts [$repeater getName] 1
        set inputs {}
        foreach iterm [$repeater getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            error "trunk driver [$repeater getName] has [llength $inputs] inputs"
        }
        set net [lindex $inputs 0]
    }
}
if {[dict size $trunk_insts] == 0} {
    error "no trunk found from the clock pins of $clock_trunk_macros"
}

# trunk wires
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {name net} $trunk_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "trunk net $name is not routed"
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                continue
            }
            set box [$shape getBox]
            puts $output "wire $name [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $output "port [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}

# standard cells, taps and fillers left out
set cells 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set group [$inst getGroup]
    set group [expr {$group eq "NULL" ? "-" : [$group getName]}]
    set kind [expr {[dict exists $trunk_insts [$inst getName]] ? "trunk" : "logic"}]
    set box [$inst getBBox]
    puts $output "cell [$inst getName] [[$inst getMaster] getName] $group $kind\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr cells
}
close $output
puts "picture data: $cells cells, [dict size $trunk_insts] trunk repeaters on [dict size $trunk_nets] nets"
