set case $::env(MEASURE_CASE)
set vcds $::env(MEASURE_VCD)
set scope $::env(MEASURE_SCOPE)
set ratio_report $::env(POWER_SPLIT_RATIO)
set minimum_annotated 95.0
set tolerance 0.1
# the eight tiles at full load may not take more than in release 1.1 (runs/power_split_1.rst)
set tiles_full_load_limit 87.2137
if {[info exists ::env(POWER_SPLIT_TILES_LIMIT)]} {
    set tiles_full_load_limit $::env(POWER_SPLIT_TILES_LIMIT)
}
set extra_inputs [concat $vcds [list $ratio_report]]
source scripts/flat_session.tcl

# total of the same load from power_ratio
set reference ""
set source [open $ratio_report]
set lines [split [read $source] \n]
close $source
set reference_case ""
foreach line $lines {
    regexp {^(\S+) activity from } $line -> reference_case
    regexp {^standard-cell power ([0-9.]+) mW \(} $line -> reference
}
if {$reference_case ne $case || ![string is double -strict $reference]} {
    result 0 reference "$ratio_report gives no standard-cell power of the $case load"
    finish power_split_$case "no reference total"
}
note "reference: $reference mW from $ratio_report"

source scripts/power_activity.tcl

set scene [sta::cmd_scene]
set power [sta::design_power $scene]
set standard [expr {1e3 * ([lindex $power 3] - [lindex $power 19] - [lindex $power 23])}]
set sram [expr {1e3 * [lindex $power 19]}]
note [format "standard-cell power %.4f mW, SRAMs %.4f mW" $standard $sram]

# cells
set leaves [get_cells -hierarchical * -filter "is_hierarchical == 0"]
set registers {}
foreach cell [all_registers -cells] {
    if {![get_property $cell is_clock_gate] && ![get_property $cell is_macro] && ![get_property $cell is_memory]} {
        dict set registers [get_full_name $cell] 1
    }
}

# A cell belongs to the clock network when every output pin of it is a clock pin, the test that
# OpenSTA applies for its own clock group.
set clock_outputs {}
foreach pin [get_pins -hierarchical * -filter "direction == output && is_hierarchical == 0"] {
    set name [get_full_name $pin]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    if {![get_property $pin is_clock]} {
        dict set clock_outputs $instance 0
    } elseif {![dict exists $clock_outputs $instance]} {
        dict set clock_outputs $instance 1
    }
}

# level and local name of each cell
set block_names {}
foreach block $blocks {
    dict set block_names $block 1
}
proc level_of {name} {
    global block_names
    set split [string first / $name]
    if {$split > 0 && [dict exists $block_names [string range $name 0 [expr {$split - 1}]]]} {
        return [list [string range $name 0 [expr {$split - 1}]] [string range $name [expr {$split + 1}] end]]
    }
    return [list top $name]
}

# Units are the first-level instances of the RTL. The flow's cells carry no hierarchy, except
# clock tree buffers named after a unit's gated clock and gate clones named after their original.
set flow_prefix {^(clkbuf|delaybuf)_(leaf_)?([0-9]+_)*(_f_)?}
set units {top {} tile {}}
foreach cell $leaves {
    lassign [level_of [get_full_name $cell]] level name
    set side [expr {$level eq "top" ? "top" : "tile"}]
    if {[regexp {^([^/]+)/} $name -> head] && ![regexp $flow_prefix $name] && ![string match clone_* $name]} {
        dict set units $side $head 1
    }
}
proc unit_of {side name} {
    global flow_prefix units
    regsub $flow_prefix $name {} rest
    if {[regexp {^([^/]+)/} $rest -> head] && [dict exists $units $side $head]} {
        return $head
    }
    if {[regexp {^clone_[0-9]+_(.*)$} $name -> rest]} {
        foreach unit [dict keys [dict get $units $side]] {
            if {[string match "[regsub -all {[^A-Za-z0-9_]} $unit _]_*" $rest]} {
                return $unit
            }
        }
    }
    return "(no hierarchy)"
}

set hold_pattern {^hold[0-9]+$}
set repair_pattern {^(rebuffer|split|wire|load_slew|fanout|place|max_cap|max_length|gain|repeater)[0-9]+$}
set port_pattern {^((input|output)[0-9]+|scan_out_buffer_[0-9]+)$}
set clock_name_pattern {^(clkbuf_|delaybuf_|clock_(pad|early|trunk|sram|delay)_)|_(split|repeat)[0-9]*$}
set synthesis_pattern {^(_[0-9]+_|clone_[0-9]+_.*)$}
proc class_of {cell full local} {
    global registers clock_outputs hold_pattern repair_pattern port_pattern clock_name_pattern synthesis_pattern
    set ref [get_property $cell ref_name]
    set buffer [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
    if {[dict exists $registers $full]} {
        return registers
    }
    if {[get_property $cell is_clock_gate]} {
        return clock_gates
    }
    if {([dict exists $clock_outputs $full] && [dict get $clock_outputs $full]) \
            || ($buffer && [regexp $clock_name_pattern $local])} {
        return clock_tree
    }
    if {[regexp $hold_pattern $local]} {
        return hold_buffers
    }
    if {[regexp $repair_pattern $local]} {
        return repair_buffers
    }
    if {[regexp $port_pattern $local] || [regexp {^(TIE|TAPCELL|FILLER|DECAP)} $ref]} {
        return other
    }
    if {[string first / $local] > 0 || [regexp $synthesis_pattern $local]} {
        return combinational
    }
    return unclassified
}

# power of every standard cell
set classes {clock_tree clock_gates register_clock_pins registers combinational hold_buffers repair_buffers
             other unclassified}
set class_names {
    clock_tree "clock tree buffers and inverters"
    clock_gates "clock gates"
    register_clock_pins "register clock pins (internal)"
    registers "registers, the rest"
    combinational "combinational logic"
    hold_buffers "hold buffers"
    repair_buffers "repair buffers"
    other "tie, tap and port buffers"
    unclassified "unclassified"
}
set records {}
set counts {}
set macro_total 0.0
proc add {table key values} {
    upvar $table sums
    if {![dict exists $sums $key]} {
        dict set sums $key {0.0 0.0 0.0 0}
    }
    lassign [dict get $sums $key] internal switching leakage count
    lassign $values more_internal more_switching more_leakage more_count
    dict set sums $key [list [expr {$internal + $more_internal}] [expr {$switching + $more_switching}] \
                             [expr {$leakage + $more_leakage}] [expr {$count + $more_count}]]
}
set by_level {}
set by_unit {}
set by_class {}
set by_side_class {}
set by_unit_class {}
set cell_power {}
foreach cell $leaves {
    set full [get_full_name $cell]
    lassign [sta::instance_power $cell $scene] internal switching leakage
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        set macro_total [expr {$macro_total + 1e3 * ($internal + $switching + $leakage)}]
        continue
    }
    lassign [level_of $full] level local
    set side [expr {$level eq "top" ? "top" : "tile"}]
    set class [class_of $cell $full $local]
    set unit [unit_of $side $local]
    set values [list [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] 1]
    dict set records $full [list $level $side $unit $class $values]
    add by_level $level $values
    add by_unit [list $side $unit] $values
    if {$class ne "registers"} {
        add by_class $class $values
        add by_side_class [list $side $class] $values
        add by_unit_class [list $side $unit $class] $values
    }
    lappend cell_power [list $full [expr {1e3 * ($internal + $switching + $leakage)}] [expr {1e3 * $switching}] $cell]
}
note "[dict size $records] standard cells, SRAMs [format %.4f $macro_total] mW"

# broadcast trees
# Each tree is traced back from the tile pins through buffers and inverters to the cell that
# drives it, then forward from that cell through every buffer and inverter to the cells that use
# the value. A net's switching power is counted at its driver.
proc leaf_pins {net} {
    set pins {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![get_property $pin is_hierarchical] && ![sta::Pin_is_top_level_port $pin]} {
            lappend pins $pin
        }
    }
    $iterator finish
    return $pins
}
proc net_driver {pin} {
    foreach other [leaf_pins [sta::Pin_net $pin]] {
        if {[get_property $other direction] eq "output"} {
            return $other
        }
    }
    return ""
}
proc repeater {cell} {
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}
proc trace_forward {drivers} {
    global scene
    set repeaters {}
    set loads {}
    set nets 0
    set wire 0.0
    set pins 0.0
    set queue $drivers
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        set net [sta::Pin_net $driver]
        incr nets
        set wire [expr {$wire + [$net wire_capacitance $scene max]}]
        set pins [expr {$pins + [$net pin_capacitance $scene max]}]
        foreach pin [leaf_pins $net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set cell [sta::Pin_instance $pin]
            set name [get_full_name $cell]
            if {![repeater $cell]} {
                dict set loads $name $cell
            } elseif {![dict exists $repeaters $name]} {
                dict set repeaters $name 1
                lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
    return [list $repeaters $loads $nets $wire $pins]
}

# The tile registers each broadcast value near its pins, behind up to two gates (the slot mask on
# the elements), and sends it on to the lanes from there, so a second tree starts at those registers.
set broadcast_ports {weight feed_weight operand feed_elem}
set gate_depth 2
set broadcast {}
foreach {group port} $broadcast_ports {
    set roots {}
    foreach block $blocks {
        foreach pin [get_pins -quiet $block/$port*] {
            set driver [net_driver $pin]
            while {$driver ne "" && [repeater [sta::Pin_instance $driver]]} {
                set input [get_pins -of_objects [sta::Pin_instance $driver] -filter "direction == input"]
                set driver [net_driver [lindex $input 0]]
            }
            if {$driver eq ""} {
                result 0 broadcast_$group "[get_full_name $pin] has no driver"
                continue
            }
            dict set roots [get_full_name $driver] $driver
        }
    }
    set sums {}
    set figures {}
    foreach stage {port register} {
        if {$stage eq "port"} {
            set drivers [dict values $roots]
        } else {
            set drivers {}
            set front {}
            foreach {name cell} $loads {
                if {[dict exists $records $name] && [lindex [dict get $records $name] 1] eq "tile"} {
                    dict set front $name $cell
                }
            }
            for {set depth 0} {$depth <= $gate_depth && [dict size $front]} {incr depth} {
                set next {}
                foreach {name cell} $front {
                    set outputs [get_pins -of_objects $cell -filter "direction == output"]
                    if {[dict exists $registers $name]} {
                        lappend drivers {*}$outputs
                    } elseif {$depth < $gate_depth} {
                        foreach {load_name load_cell} [lindex [trace_forward $outputs] 1] {
                            if {[dict exists $records $load_name] && [lindex [dict get $records $load_name] 1] eq "tile"} {
                                dict set next $load_name $load_cell
                            }
                        }
                    }
                }
                set front $next
            }
        }
        lassign [trace_forward $drivers] repeaters loads nets wire pins
        set driver_cells {}
        foreach driver $drivers {
            dict set driver_cells [get_full_name [sta::Pin_instance $driver]] 1
        }
        foreach name [dict keys $driver_cells] {
            if {[dict exists $records $name]} {
                lassign [dict get $records $name] level side unit class values
                add sums [list $stage "$side drivers, switching"] [list 0.0 [lindex $values 1] 0.0 1]
            } else {
                add sums [list $stage "SRAM drivers"] {0.0 0.0 0.0 1}
            }
        }
        foreach name [dict keys $repeaters] {
            lassign [dict get $records $name] level side unit class values
            add sums [list $stage "$side $class"] $values
        }
        foreach name [dict keys $loads] {
            if {[dict exists $records $name]} {
                lassign [dict get $records $name] level side unit class values
                add sums [list $stage "$side loads, whole cells"] $values
            }
        }
        lappend figures [list $stage [dict size $driver_cells] $nets [dict size $repeaters] [dict size $loads] $wire $pins]
    }
    dict set broadcast $group [list $figures $sums]
}

# clock nets, wires against pins
set clock_nets {}
foreach cell $leaves {
    set full [get_full_name $cell]
    if {![dict exists $records $full]} {
        continue
    }
    lassign [dict get $records $full] level side unit class values
    if {$class ni {clock_tree clock_gates}} {
        continue
    }
    set wire 0.0
    set pins 0.0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [sta::Pin_net $output]
        if {$net ne "NULL" && $net ne ""} {
            set wire [expr {$wire + [$net wire_capacitance $scene max]}]
            set pins [expr {$pins + [$net pin_capacitance $scene max]}]
        }
    }
    lassign $values internal switching leakage
    set share [expr {$wire + $pins > 0.0 ? $wire / ($wire + $pins) : 0.0}]
    add clock_nets [list $side $class] [list $internal [expr {$switching * $share}] \
                                            [expr {$switching * (1.0 - $share)}] 1]
    add clock_nets [list $side caps] [list [expr {1e15 * $wire}] [expr {1e15 * $pins}] 0.0 1]
}

# clock tree cells by the step that named them
set clock_kinds {
    {_(split|repeat)[0-9]*$} "copies split off or repeated for slew"
    {^clkbuf_leaf_} "tree buffers named leaf"
    {^clkbuf_} "other tree buffers (clkbuf)"
    {^delaybuf_} "tree delay buffers (delaybuf)"
    {^clock_trunk_} "tile trunk buffers"
    {^clock_(pad|early|delay)_} "insertion delay padding"
    {^clock_sram_} "SRAM clock buffers"
    {} "other clock buffers and inverters"
}
set by_clock_kind {}
foreach {name record} $records {
    lassign $record level side unit class values
    if {$class ne "clock_tree"} {
        continue
    }
    set local [lindex [level_of $name] 1]
    foreach {pattern kind} $clock_kinds {
        if {[regexp $pattern $local]} {
            add by_clock_kind [list $side $kind] $values
            break
        }
    }
}

# highest cells and nets
set highest_cells [lrange [lsort -real -decreasing -index 1 $cell_power] 0 19]
set highest_nets {}
foreach entry [lrange [lsort -real -decreasing -index 2 $cell_power] 0 19] {
    lassign $entry name total switching cell
    set net_names {}
    set density 0.0
    set cap 0.0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [sta::Pin_net $output]
        lappend net_names [get_full_name $net]
        set density [expr {max($density, [lindex [get_property $output activity] 0])}]
        set cap [expr {$cap + [$net capacitance $scene max]}]
    }
    lappend highest_nets [list [join $net_names ,] $name $switching $density [expr {1e15 * $cap}]]
}

# Register clock pins: the power of each register is found again with every pin but its clock
# held still at its own duty, which leaves the internal power of the clock pin and of nothing else.
# The clock pin's power under a when condition on the data is included, while the clock-to-output
# energy of a switching output stays with the register.
set register_cells [lmap cell $leaves {
    expr {[dict exists $registers [get_full_name $cell]] ? $cell : [continue]}
}]
# Every duty is read before the first activity is set, because setting one makes the next read
# propagate the activities through the whole design again.
set held {}
foreach cell $register_cells {
    foreach pin [get_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$direction eq "internal" || ($direction eq "input" && [get_property $pin is_register_clock])} {
            continue
        }
        lappend held $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0.0 $duty
}
sta::design_power $scene
set beyond 0
foreach cell $register_cells {
    set full [get_full_name $cell]
    lassign [dict get $records $full] level side unit class values
    lassign $values internal switching leakage
    set clock [expr {1e3 * [lindex [sta::instance_power $cell $scene] 0]}]
    if {$clock > $internal + 1e-9} {
        incr beyond
        set clock $internal
    }
    dict set records $full [list $level $side $unit $class $values $clock]
    set clock_values [list $clock 0.0 0.0 1]
    set rest_values [list [expr {$internal - $clock}] $switching $leakage 1]
    add by_class register_clock_pins $clock_values
    add by_class registers $rest_values
    add by_side_class [list $side register_clock_pins] $clock_values
    add by_side_class [list $side registers] $rest_values
    add by_unit_class [list $side $unit register_clock_pins] $clock_values
    add by_unit_class [list $side $unit registers] $rest_values
    add clock_nets [list $side register_clock_pins] $clock_values
}
note "[llength $register_cells] registers, clock pin power found with every other pin held; $beyond above their own internal power, held at it"

# tables
proc total_of {values} {
    expr {[lindex $values 0] + [lindex $values 1] + [lindex $values 2]}
}
proc row {label values whole} {
    lassign $values internal switching leakage count
    set total [total_of $values]
    format "%-44s %7d %10.4f %10.4f %9.4f %10.4f %6.1f%%" $label $count $internal $switching $leakage $total \
        [expr {$whole > 0.0 ? 100.0 * $total / $whole : 0.0}]
}
proc heading {title} {
    note ""
    note $title
    note [format "%-44s %7s %10s %10s %9s %10s %7s" "" cells internal switching leakage total share]
}

set class_sum {0.0 0.0 0.0 0}
foreach class $classes {
    if {[dict exists $by_class $class]} {
        set class_sum [lmap a $class_sum b [dict get $by_class $class] {expr {$a + $b}}]
    }
}
lset class_sum 3 [dict size $records]
set whole [total_of $class_sum]
note ""
note "$case load, power in mW at TT, standard cells only (SRAMs apart), share of [format %.4f $whole] mW"

heading "by level"
set tiles {0.0 0.0 0.0 0}
foreach level [concat top $blocks] {
    note [row $level [dict get $by_level $level] $whole]
    if {$level ne "top"} {
        set tiles [lmap a $tiles b [dict get $by_level $level] {expr {$a + $b}}]
    }
}
note [row "tiles, eight summed" $tiles $whole]

heading "by class"
set clock_network {0.0 0.0 0.0 0}
foreach class $classes {
    set values [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : {0.0 0.0 0.0 0}}]
    note [row "$class ([dict get $class_names $class])" $values $whole]
    if {$class in {clock_tree clock_gates register_clock_pins}} {
        set clock_network [lmap a $clock_network b $values {expr {$a + $b}}]
    }
}
lset clock_network 3 [expr {[lindex $clock_network 3] - [lindex [dict get $by_class register_clock_pins] 3]}]
note [row "clock network (first three rows)" $clock_network $whole]
note [row "sum of classes" $class_sum $whole]

heading "by class and level"
foreach side {top tile} {
    foreach class $classes {
        if {[dict exists $by_side_class [list $side $class]]} {
            note [row "$side $class" [dict get $by_side_class [list $side $class]] $whole]
        }
    }
}

foreach side {top tile} title {"by unit of the top" "by unit of the tile, eight tiles summed"} {
    heading $title
    set rows {}
    foreach {key values} $by_unit {
        if {[lindex $key 0] eq $side} {
            lappend rows [list [lindex $key 1] [total_of $values] $values]
        }
    }
    foreach entry [lsort -real -decreasing -index 1 $rows] {
        note [row [lindex $entry 0] [lindex $entry 2] $whole]
    }
}

foreach side {top tile} {
    note ""
    note "by unit and class, $side, total mW"
    note [format "%-32s %s" unit [join [lmap class $classes {format %10.10s $class}] " "]]
    foreach unit [concat [lsort [dict keys [dict get $units $side]]] [list "(no hierarchy)"]] {
        set cells {}
        foreach class $classes {
            if {[dict exists $by_unit_class [list $side $unit $class]]} {
                lappend cells [format %10.4f [total_of [dict get $by_unit_class [list $side $unit $class]]]]
            } else {
                lappend cells [format %10s -]
            }
        }
        note [format "%-32s %s" $unit [join $cells " "]]
    }
}

note ""
note "clock network by level: cells, and the switching of the nets they drive split into wire and pins"
note [format "%-30s %7s %10s %10s %10s %9s %10s" "" cells internal "sw wire" "sw pins" leakage total]
foreach side {top tile} {
    foreach part {clock_tree clock_gates register_clock_pins} {
        if {[dict exists $clock_nets [list $side $part]]} {
            lassign [dict get $clock_nets [list $side $part]] internal wire pins count
            set leakage [expr {$part eq "register_clock_pins" ? 0.0 : [lindex [dict get $by_side_class [list $side $part]] 2]}]
            note [format "%-30s %7d %10.4f %10.4f %10.4f %9.4f %10.4f" "$side $part" $count $internal $wire $pins \
                $leakage [expr {$internal + $wire + $pins + $leakage}]]
        }
    }
    if {[dict exists $clock_nets [list $side caps]]} {
        lassign [dict get $clock_nets [list $side caps]] wire pins
        note [format "%-30s wire %.1f fF, pins %.1f fF on the nets of clock cells" "$side clock net capacitance" $wire $pins]
    }
}

heading "clock tree cells by the step that named them"
foreach side {top tile} {
    foreach {pattern kind} $clock_kinds {
        if {[dict exists $by_clock_kind [list $side $kind]]} {
            note [row "$side $kind" [dict get $by_clock_kind [list $side $kind]] $whole]
        }
    }
}

note ""
note "broadcast trees, from their drivers through buffers and inverters to the cells that use them"
note "(port: from the top's driver to the first cells in the tile; register: from the first tile registers behind them)"
foreach {group port} $broadcast_ports {
    lassign [dict get $broadcast $group] figures sums
    foreach figure $figures {
        lassign $figure stage drivers nets repeaters loads wire pins
        note [format "%s %s tree (%s): %d drivers, %d nets, %d buffers and inverters, %d cells using it; wire %.1f fF, pins %.1f fF" \
            $group $stage $port $drivers $nets $repeaters $loads [expr {1e15 * $wire}] [expr {1e15 * $pins}]]
    }
    heading "$group broadcast power"
    foreach key [lsort [dict keys $sums]] {
        note [row "[lindex $key 0]: [lindex $key 1]" [dict get $sums $key] $whole]
    }
}

note ""
note "highest cells"
foreach entry $highest_cells {
    lassign $entry name total switching
    lassign [dict get $records $name] level side unit class
    note [format "  %10.4f mW  %-16s %s" $total $class $name]
}
note "highest nets by switching at their driver"
foreach entry $highest_nets {
    lassign $entry nets driver switching density cap
    note [format "  %10.4f mW  %6.3f toggles/ns  %7.1f fF  %s (driver %s)" $switching [expr {1e-9 * $density}] $cap $nets $driver]
}

# checks
note ""
if {[dict exists $by_class unclassified]} {
    lassign [dict get $by_class unclassified] internal switching leakage count
    note [format "unclassified: %d cells, %.4f mW" $count [expr {$internal + $switching + $leakage}]]
    set listed 0
    foreach {name record} $records {
        if {[lindex $record 3] eq "unclassified" && [incr listed] <= 50} {
            note "  unclassified $name"
        }
    }
}
set empty {}
foreach class {clock_tree clock_gates register_clock_pins registers combinational} {
    if {![dict exists $by_class $class] || [lindex [dict get $by_class $class] 3] == 0} {
        lappend empty $class
    }
}
result [expr {![llength $empty] && [dict size $records] > 0}] classes \
    "[dict size $records] cells in [dict size $by_class] classes[expr {[llength $empty] ? ", empty: [join $empty {, }]" : ""}]"
result [expr {abs($whole - $standard) <= $tolerance}] session_total \
    "classes sum to [format %.4f $whole] mW, the session's standard-cell power is [format %.4f $standard] mW, tolerance $tolerance mW"
result [expr {abs($whole - $reference) <= $tolerance}] reference_total \
    "classes sum to [format %.4f $whole] mW, power_ratio reports [format %.4f $reference] mW, tolerance $tolerance mW"
if {$case eq "workload"} {
    result [expr {[total_of $tiles] <= $tiles_full_load_limit}] tiles_full_load \
        "eight tiles [format %.4f [total_of $tiles]] mW at full load, limit $tiles_full_load_limit mW"
}

set hold [total_of [dict get $by_class hold_buffers]]
set broadcast_total 0.0
foreach group [dict keys $broadcast] {
    foreach {key values} [lindex [dict get $broadcast $group] 1] {
        if {![string match "*loads*" [lindex $key 1]]} {
            set broadcast_total [expr {$broadcast_total + [total_of $values]}]
        }
    }
}
finish power_split_$case [format "%.4f mW; clock network %.1f%%, hold buffers %.1f%%, broadcast trees %.1f%%" \
    $whole [expr {100.0 * [total_of $clock_network] / $whole}] [expr {100.0 * $hold / $whole}] \
    [expr {100.0 * $broadcast_total / $whole}]]
