source scripts/flat_session.tcl

set insertion_limit 595.0
set skew_limit 100.0
if {$clocks ne "propagated"} {
    result 0 clocks "ideal clocks have no insertion delay to measure"
    finish clock_tree "nothing measured"
}

# Arrivals are the late arrivals of the rising clk edge with the constraints' 5% derate, so both
# figures carry the derate. Sinks are the clock pins of every flip-flop, latch and SRAM, inside
# the tiles too. A clock gate is no sink.
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    catch {set arrival [get_property $pin arrival_max_rise]} arrival
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked $name
        continue
    }
    set group $top
    regexp {^(u_tile_\d+)/} $name -> group
    lappend arrivals [list $arrival $name $group $pin]
}
set arrivals [lsort -real -index 0 $arrivals]

# spread per tile and for the top's own sinks
set groups {}
foreach sink $arrivals {
    lassign $sink arrival name group
    dict lappend groups $group $arrival
}
note [format "%-10s %7s %9s %9s %9s" group sinks "min ps" "max ps" "skew ps"]
foreach group [lsort -dictionary [dict keys $groups]] {
    set values [dict get $groups $group]
    set first [lindex $values 0]
    set last [lindex $values end]
    note [format "%-10s %7d %9.1f %9.1f %9.1f" $group [llength $values] $first $last [expr {$last - $first}]]
}

if {![llength $arrivals]} {
    result 0 clock_sinks "no register clock pin has an arrival"
    finish clock_tree "nothing measured"
}
lassign [lindex $arrivals end] latest latest_pin group latest_object

# The scan lockup latches are clocked from their tile's trunk, half a cycle ahead of the tile's
# registers, and carry no functional data: in func mode scan_en is low and nothing reads the tile's
# scan_in. Skew is therefore taken over the other sinks, and the latches are listed apart.
set functional {}
set lockups {}
foreach sink $arrivals {
    if {[string match scan_lockup_* [lindex $sink 1]]} {
        lappend lockups [lindex $sink 0]
    } else {
        lappend functional $sink
    }
}
if {[llength $lockups]} {
    note [format "scan lockup latches: %d, clocked %.1f to %.1f ps, left out of the skew" [llength $lockups] \
        [tcl::mathfunc::min {*}$lockups] [tcl::mathfunc::max {*}$lockups]]
}
lassign [lindex $functional 0] earliest earliest_pin
set skew [expr {$latest - $earliest}]
set detail "[llength $arrivals] sinks reached from clk, [llength $unclocked] without a clock arrival"
if {[llength $unclocked]} {
    append detail " ([join [lrange $unclocked 0 2] {, }])"
}
result [expr {![llength $unclocked]}] clock_sinks $detail
set latest_early [get_property $latest_object arrival_min_rise]
result [expr {$latest <= $insertion_limit}] insertion_delay \
    "[format %.1f $latest] ps at $latest_pin (early [format %.1f $latest_early] ps, mean [format %.1f [expr {($latest + $latest_early) / 2}]] ps), limit $insertion_limit"
result [expr {$skew <= $skew_limit}] clock_skew \
    "[format %.1f $skew] ps from [format %.1f $earliest] at $earliest_pin to [format %.1f $latest] at $latest_pin, limit $skew_limit"
if {$parasitics ne "none"} {
    result [expr {$unannotated eq "0"}] parasitics "$unannotated drivers without parasitics"
}

finish clock_tree "insertion [format %.1f $latest] ps, skew [format %.1f $skew] ps at $corner$caveat"
