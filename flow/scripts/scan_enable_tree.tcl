# scan_en buffer tree
# Fanout repair under the flow's fanout limit strings scan_en's thousands of SE and clock-gate test
# pins into a chain: on the top's placement the latest tile pin sat 66 buffers and 5.9 ns behind the
# port, 892 ps past the 10 ns shift cycle after its 3 ns input budget. The buffers that placement put
# on the net below the port buffer are therefore taken out, and the loads are fed again by a tree
# of at most scan_enable_fanout loads a buffer, split by location.
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "scan_en does not drive one port buffer"
}
set port_buffer [[lindex $port_loads 0] getInst]
set root_net [[$port_buffer findITerm Y] getNet]

# the loads behind the placement's buffers
set old_buffers {}
set loads {}
set nets [list $root_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            lappend loads $iterm
        }
    }
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# recursive split by location
proc scan_enable_groups {points count} {
    if {$count <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $half / $count}]
    return [concat [scan_enable_groups [lrange $sorted 0 $cut-1] $half] \
        [scan_enable_groups [lrange $sorted $cut end] [expr {$count - $half}]]]
}

# one level of buffers over the given points, each driving one group
proc scan_enable_level {points} {
    global block scan_enable_fanout scan_enable_buffer scan_enable_count
    set count [expr {([llength $points] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
    set drivers {}
    foreach group [scan_enable_groups $points $count] {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
        set name scan_enable_[incr scan_enable_count]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_buffer] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm Y] connect $net
        foreach point $group {
            [lindex $point 2] connect $net
        }
        lappend drivers [list $x $y [$buffer findITerm A]]
    }
    return $drivers
}

set points {}
foreach iterm $loads {
    $iterm disconnect
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set scan_enable_count 0
set levels 0
while {[llength $points] > $scan_enable_fanout} {
    set points [scan_enable_level $points]
    incr levels
}
foreach point $points {
    [lindex $point 2] connect $root_net
}
puts "scan_en: [llength $old_buffers] buffers taken out, [llength $loads] loads fed by $scan_enable_count buffers in $levels levels"
