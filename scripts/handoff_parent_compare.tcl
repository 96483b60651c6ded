if {[llength $argv] != 2} {
    puts "usage: tclsh scripts/handoff_parent_compare.tcl FLAT LIBERTY"
    exit 2
}
lassign $argv flat_path liberty_path

# {group {slack pin}} and the corner, from one session's file
proc read_hold {path model} {
    if {![file exists $path]} {
        error "$path is missing"
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    if {![regexp {^corner (SS|TT|FF)$} [lindex $lines 0] -> corner] || [lindex $lines 1] ne "model $model"} {
        error "$path: not a $model session"
    }
    set groups {}
    foreach line [lrange $lines 2 end] {
        if {![regexp {^hold (\S+) (-?[0-9]+\.[0-9]+) (\S+)$} $line -> group slack pin]} {
            error "$path: cannot parse '$line'"
        }
        dict set groups $group [list $slack $pin]
    }
    if {![dict size $groups]} {
        error "$path: no output groups"
    }
    return [list $corner $groups]
}

set failures 0
if {[catch {
    lassign [read_hold $flat_path flat] corner flat
    lassign [read_hold $liberty_path liberty] liberty_corner liberty
    if {$liberty_corner ne $corner} {
        error "$flat_path is at $corner, $liberty_path at $liberty_corner"
    }
} message]} {
    puts "FAIL handoff_parent: $message"
    exit 1
}

# Optimism is the hold slack under the Liberty pair less the flat slack, at the 0.1 ps of the table.
set format "%-12s %-6s %9s %9s %9s  %s"
puts [format $format "port group" corner "Liberty" flat optimism "register, flat"]
dict for {group entry} $flat {
    lassign $entry flat_slack pin
    if {![dict exists $liberty $group]} {
        puts "FAIL $corner $group: no hold check under the Liberty pair"
        incr failures
        continue
    }
    set model_slack [lindex [dict get $liberty $group] 0]
    set optimism [format %.1f [expr {$model_slack - $flat_slack}]]
    puts [format $format $group $corner $model_slack $flat_slack [format %+.1f $optimism] $pin]
    if {$optimism > 0.0} {
        puts "FAIL $corner $group: the Liberty pair shows $optimism ps more hold slack than flat timing"
        incr failures
    }
}
dict for {group entry} $liberty {
    if {![dict exists $flat $group]} {
        puts "FAIL $corner $group: no hold check in flat timing"
        incr failures
    }
}
puts "hold slack in ps at the worst capture register of each group"
if {$failures} {
    puts "FAIL handoff_parent: $failures of [dict size $flat] output groups at $corner"
    exit 1
}
puts "PASS handoff_parent: [dict size $flat] output groups at $corner, none with more hold slack under the Liberty pair"
