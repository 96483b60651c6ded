# Slack through each tile pin in the top, under a tile Liberty against flat: where the Liberty's
# slack is the larger, the paths through that pin rest on an optimistic tile model.
# It measures and does not judge: it fails only on a slack file that it cannot read or that lacks
# a pin. With -margins FILE LABEL it also fails where the rows of that model are optimistic beyond
# the file's margin for their pin group and check ("*" for any group).
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc read_slacks {path} {
    set slacks {}
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {![regexp {^(\S+) (input|output) (\S+) (\S+)$} $line -> pin direction setup hold]} {
            close $channel
            error "$path line $number: cannot parse '$line'"
        }
        # the tile model lists its supply pins as inputs without arcs
        if {[regexp {/(VDD|VSS)$} $pin] && $setup eq "none" && $hold eq "none"} {
            continue
        }
        dict set slacks $pin [list $direction $setup $hold]
    }
    close $channel
    if {![dict size $slacks]} {
        error "$path: no pins"
    }
    return $slacks
}

set margins {}
set judged ""
if {[lindex $argv 0] eq "-margins"} {
    lassign $argv - margins_path judged
    set argv [lrange $argv 3 end]
    set channel [open $margins_path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*(#.*)?$} $line]} {
            continue
        }
        if {![regexp {^(\S+) (setup|hold) ([0-9.]+)$} $line -> group check margin]} {
            close $channel
            puts "FAIL margins: $margins_path line $number: cannot parse '$line'"
            exit 1
        }
        dict set margins $group $check $margin
    }
    close $channel
    if {![dict exists $margins * setup] || ![dict exists $margins * hold]} {
        puts "FAIL margins: $margins_path has no margin for every group (*)"
        exit 1
    }
}
lassign $argv corner flat_path
set models [lrange $argv 2 end]
if {$judged ne "" && $judged ni [dict keys [dict create {*}$models]]} {
    puts "FAIL margins: no model $judged"
    exit 1
}
if {![llength $models] || [llength $models] % 2} {
    puts "usage: tclsh scripts/tile_pin_compare.tcl CORNER FLAT_SLACKS LABEL SLACKS ..."
    exit 2
}
if {[catch {read_slacks $flat_path} flat]} {
    fail "flat $corner: $flat"
    exit 1
}

# {label {group {direction d setup {optimism pin} hold {optimism pin}}}}
set rows {}
foreach {label path} $models {
    if {[catch {read_slacks $path} slacks]} {
        fail "$label $corner: $slacks"
        continue
    }
    if {[dict size $slacks] != [dict size $flat]} {
        fail "$label $corner: [dict size $slacks] pins, flat [dict size $flat]"
    }
    dict for {pin entry} $slacks {
        if {![dict exists $flat $pin]} {
            fail "$label $corner: $pin is not in the flat slacks"
            continue
        }
        lassign $entry direction setup hold
        lassign [dict get $flat $pin] - flat_setup flat_hold
        set group [regsub {\[[0-9]+\]$} [regsub {^[^/]+/} $pin {}] {}]
        dict set rows $label $group direction $direction
        foreach check {setup hold} model_slack [list $setup $hold] flat_slack [list $flat_setup $flat_hold] {
            if {$model_slack eq "none" && $flat_slack eq "none"} {
                continue
            }
            if {$model_slack eq "none" || $flat_slack eq "none"} {
                fail "$label $corner $pin $check: slack $model_slack under the Liberty, $flat_slack flat"
                continue
            }
            set optimism [expr {$model_slack - $flat_slack}]
            if {![dict exists $rows $label $group $check] || $optimism > [lindex [dict get $rows $label $group $check] 0]} {
                dict set rows $label $group $check [list $optimism $pin]
            }
            if {![dict exists $rows $label $group flat_$check] || $flat_slack < [dict get $rows $label $group flat_$check]} {
                dict set rows $label $group flat_$check $flat_slack
            }
        }
    }
}

set format "%-10s %-14s %-7s %-6s %9s %9s  %9s %9s  %s"
puts [format $format model "tile pins" dir corner "setup" "hold" "flat set" "flat hold" "worst pin, setup"]
set optimistic 0
set beyond {}
dict for {label groups} $rows {
    foreach group [lsort [dict keys $groups]] {
        set entry [dict get $groups $group]
        set line [list $label $group [string range [dict get $entry direction] 0 2] $corner]
        foreach key {setup hold} {
            lappend line [expr {[dict exists $entry $key] ? [format %+.1f [lindex [dict get $entry $key] 0]] : "-"}]
        }
        foreach key {flat_setup flat_hold} {
            lappend line [expr {[dict exists $entry $key] ? [format %.1f [dict get $entry $key]] : "-"}]
        }
        lappend line [expr {[dict exists $entry setup] ? [lindex [dict get $entry setup] 1] : ""}]
        puts [format $format {*}$line]
        foreach key {setup hold} {
            if {![dict exists $entry $key]} {
                continue
            }
            lassign [dict get $entry $key] optimism pin
            if {[format %.1f $optimism] > 0} {
                incr optimistic
            }
            if {$label eq $judged} {
                set margin [dict get $margins [expr {[dict exists $margins $group $key] ? $group : "*"}] $key]
                if {[format %.1f $optimism] > $margin} {
                    lappend beyond [format "%s %s %s %s: %.1f ps optimistic at %s, margin %.1f ps" \
                        $label $corner $group $key $optimism $pin $margin]
                }
            }
        }
    }
}
puts "slack under the Liberty minus flat slack, ps; a positive figure is an optimistic tile model"
foreach line $beyond {
    fail $line
}
if {$failures} {
    puts "FAIL tile_pin_compare: $failures faults"
    exit 1
}
if {$judged ne ""} {
    puts "PASS tile_pin_compare: [dict size $flat] pins at $corner, $optimistic optimistic rows, none of $judged beyond its margins"
} else {
    puts "PASS tile_pin_compare: [dict size $flat] pins at $corner, $optimistic optimistic rows"
}
