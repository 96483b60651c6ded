# constraints added for the failing case of tests/cases/path_classes
set extra_sdc ""
if {[info exists ::env(MEASURE_EXTRA_SDC)] && $::env(MEASURE_EXTRA_SDC) ne ""} {
    set extra_sdc $::env(MEASURE_EXTRA_SDC)
    set extra_inputs [list $extra_sdc]
}
source scripts/flat_session.tcl
if {$extra_sdc ne ""} {
    note "extra constraints $extra_sdc"
    read_sdc $extra_sdc
}

set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]

# start kinds
# Every startpoint is an input port or the clock pin of a register, so these sets hold them all.
# A path through a transparent lockup latch starts again at the latch.
set latch_names {}
foreach cell [all_registers -level_sensitive] {
    dict set latch_names [get_full_name $cell] 1
}
set starts [dict create input [all_inputs] flop {} latch {} sram {}]
foreach tile $blocks {
    dict set starts $tile {}
}
set register_names {}
foreach cell [all_registers] {
    set name [get_full_name $cell]
    dict set register_names $name 1
    if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
        dict lappend starts $tile $cell
    } elseif {[string match fakeram* [get_property $cell ref_name]]} {
        dict lappend starts sram $cell
    } elseif {[dict exists $latch_names $name]} {
        dict lappend starts latch $cell
    } else {
        dict lappend starts flop $cell
    }
}
set counts {}
dict for {kind cells} $starts {
    lappend counts "[llength $cells] $kind"
}
note "start sets: [join $counts {, }]"

# end kinds
# The top's endpoints that are neither register nor SRAM pins must be clock-gate enables, either
# of an integrated clock gate or of a clock-gating check on a plain gate (tested at each path end).
set end_kind {}
set gating_pins {}
set latch_ends {}
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        dict set end_kind $name output
        continue
    }
    if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
        dict set end_kind $name $tile
        continue
    }
    set cell [get_cells -of_objects $pin]
    set instance [get_full_name $cell]
    if {[string match fakeram* [get_property $cell ref_name]]} {
        dict set end_kind $name sram
    } elseif {[dict exists $latch_names $instance]} {
        dict set end_kind $name latch
        dict lappend latch_ends $instance $name
    } elseif {[dict exists $register_names $instance]} {
        dict set end_kind $name flop
    } else {
        dict set end_kind $name gate
        if {![llength [get_pins -quiet -of_objects $cell -filter "is_clock"]]} {
            dict set gating_pins $name 1
        }
    }
}
set counts {}
foreach kind [lsort -unique [dict values $end_kind]] {
    lappend counts "[llength [lsearch -all -exact [dict values $end_kind] $kind]] $kind"
}
note "endpoints: [join $counts {, }]"

# worst path to each endpoint, grouped by end kind
# Each entry is {slack start end endpoints}.
set unread {}
set misclassed {}
proc worst_by_end {args} {
    global end_kind gating_pins side unread misclassed
    set worst {}
    set reached {}
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$args]
    foreach path_end $ends {
        set end [get_full_name [get_property $path_end endpoint]]
        set start [get_full_name [get_property $path_end startpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $end_kind $end] || ![string is double -strict $slack]} {
            lappend unread "$end ($slack)"
            continue
        }
        if {[dict exists $gating_pins $end] && ![$path_end is_gated_clock]} {
            lappend misclassed $end
        }
        set kind [dict get $end_kind $end]
        dict lappend reached $kind $end
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slack $start $end]
        }
    }
    dict for {kind entry} $worst {
        dict set worst $kind [linsert $entry end [dict get $reached $kind]]
    }
    return $worst
}

# every path, then each start kind alone
set failed_kinds {}
set every {}
if {[catch {set every [worst_by_end]} message]} {
    lappend failed_kinds "all ($message)"
}
set matrix {}
dict for {kind cells} $starts {
    if {![llength $cells]} {
        lappend failed_kinds "$kind (no cells)"
        continue
    }
    if {[catch {dict set matrix $kind [worst_by_end -from $cells]} message]} {
        lappend failed_kinds "$kind ($message)"
    }
}

# Each class is {name start_kinds end_kinds tiles}, where * takes every path to its ends and
# tiles is same or other when both ends lie in tiles.
set tile_kinds $blocks
set classes [list \
    [list "top flip-flop to flip-flop" flop flop {}] \
    [list "into lockup latches" * latch {}] \
    [list "out of lockup latches" latch * {}] \
    [list "into top clock gates" * gate {}] \
    [list "top to tile" flop $tile_kinds {}] \
    [list "tile to top" $tile_kinds flop {}] \
    [list "tile to tile" $tile_kinds $tile_kinds other] \
    [list "into SRAMs" * sram {}] \
    [list "out of SRAMs" sram * {}] \
    [list "inputs" input * {}] \
    [list "outputs" * output {}] \
    [list "inside a tile" $tile_kinds $tile_kinds same]]

proc worst_of {candidates} {
    set best {}
    set reached {}
    foreach entry $candidates {
        lappend reached {*}[lindex $entry 3]
        if {![llength $best] || [lindex $entry 0] < [lindex $best 0]} {
            set best $entry
        }
    }
    if {![llength $best]} {
        return {}
    }
    return [lreplace $best 3 3 [lsort -unique $reached]]
}

set end_kinds [lsort -unique [dict values $end_kind]]
set rows {}
foreach class $classes {
    lassign $class name from to tiles
    set candidates {}
    if {$from eq "*"} {
        foreach kind $to {
            if {[dict exists $every $kind]} {
                lappend candidates [dict get $every $kind]
            }
        }
    } else {
        foreach start $from {
            if {![dict exists $matrix $start]} {
                continue
            }
            foreach kind [expr {$to eq "*" ? $end_kinds : $to}] {
                if {$tiles eq "same" && $kind ne $start} continue
                if {$tiles eq "other" && $kind eq $start} continue
                if {[dict exists $matrix $start $kind]} {
                    lappend candidates [dict get $matrix $start $kind]
                }
            }
        }
    }
    lappend rows [list $name [worst_of $candidates]]
}

# every end kind's worst path must lie in some start kind
set outside {}
foreach kind $end_kinds {
    if {![dict exists $every $kind]} continue
    set candidates {}
    dict for {start worst} $matrix {
        if {[dict exists $worst $kind]} {
            lappend candidates [dict get $worst $kind]
        }
    }
    set lowest [lindex [worst_of $candidates] 0]
    if {$lowest eq "" || abs($lowest - [lindex [dict get $every $kind] 0]) > 0.01} {
        lappend outside $kind
    }
}

# table
note ""
note "$check at $corner, worst slack of each path class (ps)"
note [format "%-28s %9s %9s  %s" class slack endpoints "start -> end"]
set violated {}
set empty {}
set least ""
set least_class ""
set flop_slack ""
foreach row $rows {
    lassign $row name worst
    if {![llength $worst]} {
        note [format "%-28s %9s %9s" $name "no paths" 0]
        lappend empty $name
        continue
    }
    lassign $worst slack start end reached
    note [format "%-28s %9.1f %9d  %s -> %s" $name $slack [llength $reached] $start $end]
    if {$name eq "top flip-flop to flip-flop"} {
        set flop_slack $slack
    }
    if {$slack < 0.0} {
        lappend violated "$name [format %.1f $slack] ps"
    }
    if {$least eq "" || $slack < $least} {
        set least $slack
        set least_class $name
    }
}
note ""

# lockup latch borrowing
set borrowing ""
if {$side eq "max"} {
    set borrowers {}
    foreach cell [dict get $starts latch] {
        set latch [get_full_name $cell]
        if {![dict exists $latch_ends $latch]} {
            lappend unread "$latch (no endpoint)"
            continue
        }
        # the body runs in the scope of with_output_to_variable, so it is given as a list of values
        set endpoint [get_pins [dict get $latch_ends $latch]]
        sta::with_output_to_variable text [list report_checks -path_delay max -to $endpoint -format full_clock_expanded -digits 1]
        if {![regexp {actual time borrow\s+(-?[0-9.]+)} $text -> borrow]
            || ![regexp {max time borrow\s+(-?[0-9.]+)} $text -> limit]} {
            lappend unread "$latch (no borrowing section)"
            continue
        }
        if {$borrow > 0.0} {
            lappend borrowers [list $borrow $latch $limit]
        }
    }
    set borrowers [lsort -real -decreasing -index 0 $borrowers]
    set latches [llength [dict get $starts latch]]
    if {[llength $borrowers]} {
        lassign [lindex $borrowers 0] borrow latch limit
        set borrowing [format "%d of %d lockup latches borrowing up to %.1f ps" [llength $borrowers] $latches $borrow]
        note [format "lockup latches borrowing: %d of %d, most %.1f ps at %s (its limit %.1f ps)" \
            [llength $borrowers] $latches $borrow $latch $limit]
        foreach entry $borrowers {
            lassign $entry borrow latch limit
            note [format "  %-20s borrows %6.1f ps of %6.1f ps" $latch $borrow $limit]
        }
    } else {
        note "lockup latches borrowing: none of $latches"
    }
}

# verdicts
set detail "[llength $rows] classes"
set ok 1
if {[llength $failed_kinds]} {
    set ok 0
    append detail ", start kinds not timed: [join $failed_kinds {, }]"
}
if {[llength $unread]} {
    set ok 0
    append detail ", [llength $unread] results not read ([join [lrange $unread 0 2] {, }])"
}
if {[llength $misclassed]} {
    set ok 0
    append detail ", [llength $misclassed] endpoints on plain gates without a clock-gating check ([join [lrange $misclassed 0 2] {, }])"
}
if {[llength $outside]} {
    set ok 0
    append detail ", worst paths to [join $outside {, }] outside every start kind"
}
if {$least eq ""} {
    set ok 0
    append detail ", no path timed"
}
if {[llength $empty]} {
    append detail ", no paths in [join $empty {, }]"
}
if {[llength $violated]} {
    set ok 0
    append detail ", negative: [join $violated {, }]"
} elseif {$least ne ""} {
    append detail ", worst [format %.1f $least] ps ($least_class)"
}
result $ok classes_$corner $detail
if {$parasitics ne "none"} {
    result [expr {$unannotated eq "0"}] parasitics_$corner "$unannotated drivers without parasitics"
}

set summary "$check at $corner by class, worst [expr {$least eq "" ? "not timed" : "[format %.1f $least] ps ($least_class)"}]"
if {$borrowing ne ""} {
    append summary ", $borrowing"
}
if {$flop_slack ne "" && $least_class ne "top flip-flop to flip-flop"} {
    append summary ", flip-flop to flip-flop [format %.1f $flop_slack] ps"
}
finish path_classes_$corner "$summary$caveat"
