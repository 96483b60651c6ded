# Marker shape probe: the block's non-default rules, and for the first markers of a report of
# flow/probes/route_markers.tcl the rule of each net, the rail shapes on the marker's layer within
# 0.1 um and the pins there, in cell coordinates with the cell's place. It writes nothing.
#   PROBE_DB=... PROBE_DRC=... PROBE_COUNT=6 FLOW_LEVEL=lstm_tile FLOW_STAGE=probe FLOW_DONT_USE='' \
#   openroad -no_init -no_splash -threads 1 -exit flow/probes/marker_shapes.tcl
source flow/scripts/session.tcl

read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
proc um {value} {
    return [format %.4f [expr {double($value) / $::unit}]]
}
puts "probe: non-default rules in the block: [llength [$block getNonDefaultRules]]"
foreach rule [$block getNonDefaultRules] {
    set nets 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq $rule} {
            incr nets
        }
    }
    set layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            lappend layers "[$layer getName] width [um [$layer_rule getWidth]] spacing [um [$layer_rule getSpacing]]"
        }
    }
    puts "probe: rule [$rule getName], $nets nets, [join $layers {, }]"
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1}
}

set drc [open $::env(PROBE_DRC)]
set text [read $drc]
close $drc
set count 0
foreach {match rule sources x0 y0 x1 y1 layer_name} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    if {[incr count] > $::env(PROBE_COUNT)} {
        break
    }
    puts "\nmarker: $rule on $layer_name ($x0 $y0) ($x1 $y1) $sources"
    set layer [$tech findLayer $layer_name]
    set margin 0.1
    set wx0 [expr {round(($x0 - $margin) * $unit)}]
    set wy0 [expr {round(($y0 - $margin) * $unit)}]
    set wx1 [expr {round(($x1 + $margin) * $unit)}]
    set wy1 [expr {round(($y1 + $margin) * $unit)}]

    # nets of the marker
    foreach source [split [string trim $sources] { }] {
        if {![regexp {^net:(.*)$} $source -> name]} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "probe: net $name of a marker not found"
        }
        set net_rule [$net getNonDefaultRule]
        puts "  net [$net getName] sig [$net getSigType] wire [$net getWireType] special [$net isSpecial] rule [expr {$net_rule eq "NULL" ? "default" : [$net_rule getName]}]"
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox getTechLayer] eq $layer && [overlaps $sbox $wx0 $wy0 $wx1 $wy1]} {
                        puts "    special [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]] [$sbox getWireShapeType]"
                    }
                }
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set bbox [$inst getBBox]
            if {[overlaps $bbox $wx0 $wy0 $wx1 $wy1]} {
                lassign [$inst getLocation] inst_x inst_y
                puts "    pin [$inst getName]/[[$iterm getMTerm] getName] of [[$inst getMaster] getName] at [um $inst_x] [um $inst_y] [$inst getOrient]"
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach geometry [$mpin getGeometry] {
                        if {[$geometry getTechLayer] eq $layer} {
                            puts "      pin shape in the cell [um [$geometry xMin]] [um [$geometry yMin]] [um [$geometry xMax]] [um [$geometry yMax]]"
                        }
                    }
                }
            }
        }
    }
}
