set failures 0
set checks 0

proc fail {text} {
    global failures checks
    puts "FAIL $text"
    incr failures
    incr checks
}

proc result {ok text} {
    global checks
    if {$ok} {
        puts "PASS $text"
        incr checks
    } else {
        fail $text
    }
}

proc near {a b} {
    return [expr {abs($a - $b) < 0.0005}]
}

proc nm {value} {
    return [expr {round($value * 1000.0)}]
}

# figures
set number {-?[0-9]+(?:\.[0-9]+)?}
set edge {(?:south|north|west|east)}
set figure_forms [dict create \
    size "^$number $number\$" \
    class {^\w+$} \
    signal_pins {^[0-9]+$} \
    pin_depth "^$number\$" \
    pin_width "^$number\$" \
    pins "^$edge \\S+( \\S+)*\$" \
    pin_track "^\\S+ \[xy\] $number $number\$" \
    pin_pitch "^$edge \\S+ $number\$" \
    supply "^\\S+ \\S+ (vertical|horizontal) \[0-9\]+( $number){5}\$" \
    obstruction "^$number $number $number $number\$" \
    blocked {^\S+( \S+)*$} \
    free {^\S+( \S+)*$} \
    placement_halo "^$number \\S+ \\w+\$" \
    routing_halo "^\\S+ ${number}( $number)?\$" \
    bumps {^\S+$} \
    bump_points {^\S+ \S+ [0-9]+$} \
    bump_pad "^$number\$" \
    bump_reach "^\\S+ $edge $number\$" \
    bump_pads {^\S+ \S+ [0-9]+$} \
    bump_grid "^\\S+ $number $number\$"]

proc read_figures {path} {
    global figure_forms
    if {![file readable $path]} {
        error "figures file $path is missing"
    }
    set figures {}
    set channel [open $path]
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        set level [lindex $fields 0]
        set key [lindex $fields 1]
        set values [lrange $fields 2 end]
        if {![dict exists $figure_forms $key] || ![regexp [dict get $figure_forms $key] [join $values " "]]} {
            close $channel
            error "$path line $line_number: cannot read '$line'"
        }
        set known [expr {[dict exists $figures $level $key] ? [dict get $figures $level $key] : {}}]
        dict set figures $level $key [linsert $known end $values]
    }
    close $channel
    return $figures
}

proc figure {figures level key} {
    if {![dict exists $figures $level $key]} {
        error "no $key for $level in the figures"
    }
    return [dict get $figures $level $key]
}

# abstract
# The abstract writer puts one statement on a line. A line of any other form stops the check of
# that level, since a figure taken from a half-read file proves nothing.
proc read_lef {path} {
    global number
    if {![file readable $path]} {
        error "$path is missing"
    }
    set lef [dict create macro "" size {} class "" pins {} obstructions {}]
    set context {}
    set pin ""
    set layer ""
    set channel [open $path]
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        set line [string trim $line]
        set where [lindex $context end]
        if {$line eq ""
            || [regexp {^(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+"|DATABASE MICRONS [0-9]+) ;$} $line]
            || ($line in {UNITS {END UNITS}} && $where eq "")} {
            continue
        }
        if {$where eq "" && [regexp {^MACRO (\S+)$} $line -> name]} {
            dict set lef macro $name
            lappend context macro
            continue
        }
        if {$where eq "macro"} {
            if {[regexp {^FOREIGN \S+ (\S+) (\S+) ;$} $line -> x y]} {
                dict set lef foreign [list $x $y]
                continue
            }
            if {[regexp {^CLASS (\S+) ;$} $line -> class]} {
                dict set lef class $class
                continue
            }
            if {[regexp "^SIZE ($number) BY ($number) ;\$" $line -> width height]} {
                dict set lef size [list $width $height]
                continue
            }
            if {[regexp {^PIN (\S+)$} $line -> pin]} {
                dict set lef pins $pin [dict create use "" shapes {}]
                lappend context pin
                continue
            }
            if {$line eq "OBS"} {
                lappend context obs
                set layer ""
                continue
            }
            if {$line eq "END [dict get $lef macro]"} {
                set context [lrange $context 0 end-1]
                continue
            }
        }
        if {$where eq "pin"} {
            if {[regexp {^DIRECTION \S+ ;$} $line]} {
                continue
            }
            if {[regexp {^USE (\S+) ;$} $line -> use]} {
                dict set lef pins $pin use $use
                continue
            }
            if {$line eq "PORT"} {
                lappend context port
                set layer ""
                continue
            }
            if {$line eq "END $pin"} {
                set context [lrange $context 0 end-1]
                continue
            }
        }
        if {$where in {port obs}} {
            if {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
                continue
            }
            if {$layer ne "" && [regexp "^RECT +($number) ($number) ($number) ($number) ;\$" $line -> x1 y1 x2 y2]} {
                set shape [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
                if {$where eq "port"} {
                    dict set lef pins $pin shapes [linsert [dict get $lef pins $pin shapes] end $shape]
                } else {
                    dict lappend lef obstructions $shape
                }
                continue
            }
            if {$line eq "END"} {
                set context [lrange $context 0 end-1]
                continue
            }
        }
        if {$where eq "" && $line eq "END LIBRARY"} {
            continue
        }
        close $channel
        error "$path line $line_number: cannot read '$line'"
    }
    close $channel
    if {[llength $context]} {
        error "$path: ends inside [lindex $context end]"
    }
    if {[dict get $lef macro] eq "" || ![llength [dict get $lef size]]} {
        error "$path: no macro with a size"
    }
    return $lef
}

# technology
# Quoted LEF58 properties are dropped, so SPACING is read only from the plain rules and tables.
proc read_tech {path} {
    if {![file readable $path]} {
        error "technology LEF $path is missing"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {#[^\n]*} $text {} text
    regsub -all {"[^"]*"} $text {} text
    set tech [dict create obs_full_width [regexp {\nUSEMINSPACING\s+OBS\s+OFF\s*;} $text] layers {}]
    set blocks {}
    set name ""
    foreach line [split $text "\n"] {
        if {$name eq ""} {
            regexp {^LAYER (\S+)\s*$} $line -> name
            set body ""
        } elseif {[string trim $line] eq "END $name"} {
            lappend blocks $name $body
            set name ""
        } else {
            append body $line "\n"
        }
    }
    foreach {name body} $blocks {
        if {![regexp {TYPE\s+ROUTING\s*;} $body]} {
            continue
        }
        set spacing 0.0
        set run 0.0
        foreach {match value} [regexp -all -inline {(?:^|\s)SPACING\s+([0-9.]+)} $body] {
            set spacing [expr {max($spacing, $value)}]
        }
        if {[regexp {SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);} $body -> table]} {
            set rows [regsub -all {\s+} [string trim $table] " "]
            set parts [split [string map {" WIDTH " |} $rows] |]
            set runs [lindex $parts 0]
            foreach row [lrange $parts 1 end] {
                set column 0
                foreach value [lrange $row 1 end] {
                    if {$value > $spacing} {
                        set spacing $value
                        set run [lindex $runs $column]
                    }
                    incr column
                }
            }
        }
        dict set tech layers $name [list $spacing $run]
    }
    if {![dict size [dict get $tech layers]]} {
        error "technology LEF $path: no routing layer read"
    }
    return $tech
}

# area covered by the union of rectangles
proc covers {rects area} {
    lassign $area ax1 ay1 ax2 ay2
    set xs [list $ax1 $ax2]
    set ys [list $ay1 $ay2]
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        foreach x [list $x1 $x2] {
            if {$x > $ax1 && $x < $ax2} {
                lappend xs $x
            }
        }
        foreach y [list $y1 $y2] {
            if {$y > $ay1 && $y < $ay2} {
                lappend ys $y
            }
        }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            set inside 0
            foreach rect $rects {
                lassign $rect x1 y1 x2 y2
                if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return [list $x $y]
            }
        }
    }
    return {}
}

proc pin_edge {shape width height} {
    lassign $shape layer x1 y1 x2 y2
    set edges {}
    if {[near $y1 0]} {
        lappend edges south
    }
    if {[near $y2 $height]} {
        lappend edges north
    }
    if {[near $x1 0]} {
        lappend edges west
    }
    if {[near $x2 $width]} {
        lappend edges east
    }
    return $edges
}

# centre along the edge, reach in from the edge and size along the edge
proc pin_measure {shape edge width height} {
    lassign $shape layer x1 y1 x2 y2
    switch $edge {
        south {return [list [expr {($x1 + $x2) / 2.0}] $y2 [expr {$x2 - $x1}]]}
        north {return [list [expr {($x1 + $x2) / 2.0}] [expr {$height - $y1}] [expr {$x2 - $x1}]]}
        west {return [list [expr {($y1 + $y2) / 2.0}] $x2 [expr {$y2 - $y1}]]}
        east {return [list [expr {($y1 + $y2) / 2.0}] [expr {$width - $x1}] [expr {$y2 - $y1}]]}
    }
}

# Feed points are the sign-off sources. Pads, where the file gives them, stand in comment lines
# of the same form, because the sign-off configuration has no key for them.
proc read_bumps {path} {
    global number
    if {![file readable $path]} {
        error "bump file $path is missing"
    }
    set points {}
    set pads {}
    set channel [open $path]
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        set line [string trim $line]
        if {[regexp {^# pads\.(\S+) = \[(.*)\]$} $line -> net list]} {
            set centre "\\\[($number), ($number)\\\]"
            set rest [string trim [regsub -all {\s*,\s*} [regsub -all $centre $list {}] {}]]
            if {$rest eq ""} {
                foreach {match x y} [regexp -all -inline $centre $list] {
                    dict lappend pads $net [list $x $y]
                }
                continue
            }
        } elseif {$line eq "" || [string index $line 0] eq "#" || $line eq {[power]}} {
            continue
        } elseif {[regexp {^sources\.(\S+) = \[(.*)\]$} $line -> net list]} {
            set point "\\\[\"(\\w+)\", ($number), ($number)\\\]"
            set rest [string trim [regsub -all {\s*,\s*} [regsub -all $point $list {}] {}]]
            if {$rest eq ""} {
                foreach {match layer x y} [regexp -all -inline $point $list] {
                    dict lappend points $net [list $layer $x $y]
                }
                continue
            }
        }
        close $channel
        error "$path line $line_number: cannot read '[string range $line 0 60]'"
    }
    close $channel
    if {![dict size $points]} {
        error "bump file $path: no feed points"
    }
    return [dict create points $points pads $pads]
}

proc check_level {level path figures tech} {
    set lef [read_lef $path]
    lassign [dict get $lef size] width height

    # outline
    lassign [lindex [figure $figures $level size] 0] stated_width stated_height
    result [expr {[dict get $lef macro] eq $level && [near $width $stated_width] && [near $height $stated_height]}] \
        "$level outline: [dict get $lef macro] $width x $height um, stated $stated_width x $stated_height"
    set class [lindex [figure $figures $level class] 0 0]
    set foreign [expr {[dict exists $lef foreign] ? [dict get $lef foreign] : "none"}]
    result [expr {[dict get $lef class] eq $class && $foreign eq {0 0}}] \
        "$level class: [dict get $lef class], foreign origin $foreign, stated $class at 0 0"

    # signal pins
    set signals {}
    set supplies {}
    dict for {name pin} [dict get $lef pins] {
        if {[dict get $pin use] in {POWER GROUND}} {
            dict set supplies $name $pin
        } else {
            dict set signals $name $pin
        }
    }
    set stated_pins [lindex [figure $figures $level signal_pins] 0 0]
    result [expr {[dict size $signals] == $stated_pins && $stated_pins > 0}] \
        "$level signal_pins: [dict size $signals] signal pins, stated $stated_pins"
    if {![dict size $signals]} {
        fail "$level pins: no signal pins in $path"
        return
    }

    set depth [lindex [figure $figures $level pin_depth] 0 0]
    set pin_width [lindex [figure $figures $level pin_width] 0 0]
    set groups [figure $figures $level pins]
    set counts [lrepeat [llength $groups] 0]
    set deep {}
    set wide {}
    set misplaced {}
    set along {}
    set deepest 0.0
    dict for {name pin} $signals {
        set group -1
        for {set i 0} {$i < [llength $groups]} {incr i} {
            foreach pattern [lrange [lindex $groups $i] 2 end] {
                if {[string match $pattern $name]} {
                    set group $i
                    break
                }
            }
            if {$group >= 0} {
                break
            }
        }
        if {$group < 0} {
            lappend misplaced "$name (in no stated group)"
            continue
        }
        lset counts $group [expr {[lindex $counts $group] + 1}]
        lassign [lindex $groups $group] stated_edge stated_layer
        if {![llength [dict get $pin shapes]]} {
            lappend misplaced "$name (no shape)"
        }
        foreach shape [dict get $pin shapes] {
            set edges [pin_edge $shape $width $height]
            if {[lindex $shape 0] ne $stated_layer || $edges ne [list $stated_edge]} {
                lappend misplaced "$name on [lindex $shape 0] at [expr {[llength $edges] ? $edges : {no edge}}]"
                continue
            }
            lassign [pin_measure $shape $stated_edge $width $height] centre reach size
            set deepest [expr {max($deepest, $reach)}]
            if {$reach > $depth + 0.0005} {
                lappend deep "$name [format %.3f $reach]"
            }
            if {![near $size $pin_width]} {
                lappend wide "$name [format %.3f $size]"
            }
            dict lappend along "$stated_edge [lindex $shape 0]" $centre
        }
    }
    result [expr {![llength $misplaced]}] \
        "$level pin edges and layers: [llength $misplaced] pins off their stated edge or layer [lrange $misplaced 0 4]"
    set empty {}
    for {set i 0} {$i < [llength $groups]} {incr i} {
        if {[lindex $counts $i] == 0} {
            lappend empty [lindex $groups $i]
        }
    }
    result [expr {![llength $empty]}] \
        "$level pin groups: [join [lmap group $groups count $counts {format "%s %s %d" [lindex $group 0] [lindex $group 1] $count}] {, }][expr {[llength $empty] ? "; no pin in $empty" : ""}]"
    result [expr {![llength $deep]}] \
        "$level pin_depth: deepest pin [format %.3f $deepest] um from its edge, stated $depth, [llength $deep] deeper [lrange $deep 0 4]"
    result [expr {![llength $wide]}] \
        "$level pin_width: [llength $wide] pins not $pin_width um wide [lrange $wide 0 4]"

    foreach track [figure $figures $level pin_track] {
        lassign $track layer axis offset pitch
        set off {}
        set count 0
        dict for {name pin} $signals {
            foreach shape [dict get $pin shapes] {
                if {[lindex $shape 0] ne $layer} {
                    continue
                }
                incr count
                lassign $shape layer x1 y1 x2 y2
                set twice [expr {$axis eq "x" ? [nm $x1] + [nm $x2] : [nm $y1] + [nm $y2]}]
                if {($twice - 2 * [nm $offset]) % (2 * [nm $pitch]) != 0} {
                    lappend off "$name [format %.4f [expr {$twice / 2000.0}]]"
                }
            }
        }
        result [expr {$count > 0 && ![llength $off]}] \
            "$level pin_track $layer: $count pins, [llength $off] off the tracks at $axis = $offset + k * $pitch [lrange $off 0 4]"
    }

    foreach stated [figure $figures $level pin_pitch] {
        lassign $stated stated_edge layer pitch
        set centres [expr {[dict exists $along "$stated_edge $layer"] ? [lsort -real [dict get $along "$stated_edge $layer"]] : {}}]
        set closest ""
        for {set i 1} {$i < [llength $centres]} {incr i} {
            set gap [expr {[lindex $centres $i] - [lindex $centres $i-1]}]
            if {$closest eq "" || $gap < $closest} {
                set closest $gap
            }
        }
        result [expr {$closest ne "" && [near $closest $pitch]}] \
            "$level pin_pitch $stated_edge $layer: [llength $centres] pins, [expr {$closest eq "" ? "no two to compare" : "closest centres [format %.3f $closest] um apart"}], stated $pitch"
    }

    # supply straps
    foreach stated [figure $figures $level supply] {
        lassign $stated net layer direction count strap_width first pitch from to
        if {![dict exists $supplies $net]} {
            fail "$level supply $net: no $net supply pin"
            continue
        }
        set shapes [dict get $supplies $net shapes]
        set other [lsort -unique [lmap shape $shapes {expr {[lindex $shape 0] ne $layer ? [lindex $shape 0] : [continue]}}]]
        set centres {}
        set wrong {}
        foreach shape $shapes {
            lassign $shape shape_layer x1 y1 x2 y2
            if {$shape_layer ne $layer} {
                continue
            }
            if {$direction eq "vertical"} {
                lassign [list [expr {($x1 + $x2) / 2.0}] [expr {$x2 - $x1}] $y1 $y2] centre across start end
            } else {
                lassign [list [expr {($y1 + $y2) / 2.0}] [expr {$y2 - $y1}] $x1 $x2] centre across start end
            }
            lappend centres $centre
            if {![near $across $strap_width] || ![near $start $from] || ![near $end $to]} {
                lappend wrong "[format %.3f $centre] ($across wide, $start to $end)"
            }
        }
        set centres [lsort -real $centres]
        for {set k 0} {$k < [llength $centres]} {incr k} {
            if {![near [lindex $centres $k] [expr {$first + $k * $pitch}]]} {
                lappend wrong "strap $k at [format %.3f [lindex $centres $k]]"
            }
        }
        result [expr {[llength $centres] == $count && ![llength $wrong] && ![llength $other]}] \
            "$level supply $net: [llength $centres] $direction straps on $layer, stated $count of $strap_width um at $first + k * $pitch from $from to $to[expr {[llength $wrong] ? ", off: [lrange $wrong 0 3]" : ""}][expr {[llength $other] ? ", also on $other" : ""}]"
    }
    set unstated [lmap net [dict keys $supplies] {expr {$net in [lmap stated [figure $figures $level supply] {lindex $stated 0}] ? [continue] : $net}}]
    result [expr {![llength $unstated]}] "$level supply pins: [dict size $supplies] ([dict keys $supplies]), not stated: $unstated"

    # layers over the outline
    set area [lindex [figure $figures $level obstruction] 0]
    set blocked [concat {*}[figure $figures $level blocked]]
    set free [concat {*}[figure $figures $level free]]
    set by_layer {}
    foreach shape [dict get $lef obstructions] {
        dict lappend by_layer [lindex $shape 0] [lrange $shape 1 end]
    }
    foreach layer $blocked {
        set rects [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : {}}]
        set hole [covers $rects $area]
        if {![llength $rects]} {
            set note "no obstruction"
        } elseif {[llength $hole]} {
            set note "[llength $rects] obstructions ([lrange $rects 0 1]), point [format {%.3f %.3f} {*}$hole] of $area not covered"
        } else {
            set note "[llength $rects] obstructions cover $area"
        }
        result [expr {[llength $rects] && ![llength $hole]}] "$level blocked $layer: $note"
    }
    foreach layer $free {
        set shapes [expr {[dict exists $by_layer $layer] ? [llength [dict get $by_layer $layer]] : 0}]
        set pins 0
        dict for {name pin} [dict get $lef pins] {
            foreach shape [dict get $pin shapes] {
                if {[lindex $shape 0] eq $layer} {
                    incr pins
                }
            }
        }
        result [expr {!$shapes && !$pins}] "$level free $layer: $shapes obstructions, $pins pin shapes"
    }
    set unclassified [lmap layer [dict keys [dict get $tech layers]] {expr {$layer in $blocked || $layer in $free ? [continue] : $layer}}]
    set unknown [lmap layer [concat $blocked $free] {expr {[dict exists $tech layers $layer] ? [continue] : $layer}}]
    result [expr {![llength $unclassified] && ![llength $unknown]}] \
        "$level routing layers: [llength $blocked] blocked, [llength $free] free, not stated: $unclassified, not in the kit: $unknown"

    # placement halo against the level's own rule
    foreach stated [figure $figures $level placement_halo] {
        lassign $stated halo settings variable
        set value ""
        if {[file readable $settings]} {
            set channel [open $settings]
            regexp "\n\\s*set $variable\\s+(\\S+)" "\n[read $channel]" -> value
            close $channel
        }
        result [expr {$value ne "" && [string is double $value] && [near $value $halo]}] \
            "$level placement_halo: $halo um, $variable in $settings [expr {$value eq "" ? "not found" : $value}]"
    }
}

proc check_rules {level figures tech} {
    if {![dict exists $figures $level routing_halo]} {
        return
    }
    result [dict get $tech obs_full_width] \
        "$level rules: USEMINSPACING OBS OFF in the technology LEF, so an obstruction keeps the spacing of its full width"
    foreach stated [dict get $figures $level routing_halo] {
        lassign $stated layer halo run
        if {![dict exists $tech layers $layer]} {
            fail "$level routing_halo $layer: no such routing layer in the technology LEF"
            continue
        }
        lassign [dict get $tech layers $layer] spacing table_run
        set ok [near $spacing $halo]
        if {$run ne ""} {
            set ok [expr {$ok && abs($table_run - $run) < 0.001}]
        }
        result $ok "$level routing_halo $layer: $halo um[expr {$run ne "" ? " from $run um of parallel run" : ""}], widest spacing of the layer [format %g $spacing] um[expr {$table_run > 0 ? " from [format %g $table_run] um" : ""}]"
    }
}

proc stated_for {figures level key file} {
    if {![dict exists $figures $level $key]} {
        return {}
    }
    set found {}
    foreach stated [dict get $figures $level $key] {
        if {[lindex $stated 0] eq $file} {
            lappend found [lrange $stated 1 end]
        }
    }
    return $found
}

proc check_bumps {level path figures tech} {
    if {![dict exists $figures $level bumps]} {
        return
    }
    set lef [read_lef $path]
    set pad [lindex [figure $figures $level bump_pad] 0 0]
    set spacing ""
    foreach stated [figure $figures $level routing_halo] {
        if {[lindex $stated 0] eq "Pad"} {
            set spacing [lindex $stated 1]
        }
    }
    if {$spacing eq ""} {
        fail "$level bump_pad: needs a Pad routing_halo"
        return
    }
    foreach stated [figure $figures $level bumps] {
        set file [lindex $stated 0]
        if {[catch {check_bump_file $level $file $lef $figures $tech $pad $spacing} message]} {
            fail "$level bumps $file: $message"
        }
    }
}

proc check_bump_file {level file lef figures tech pad spacing} {
    set bumps [read_bumps $file]
    set points [dict get $bumps points]
    set pads [dict get $bumps pads]
    set point_counts [stated_for $figures $level bump_points $file]
    if {![llength $point_counts]} {
        fail "$level bump_points $file: no feed point count stated"
    }
    foreach stated $point_counts {
        lassign $stated net count
        set straps {}
        if {[dict exists $lef pins $net]} {
            set straps [dict get $lef pins $net shapes]
        }
        set found [expr {[dict exists $points $net] ? [dict get $points $net] : {}}]
        set off {}
        foreach point $found {
            lassign $point layer x y
            set on 0
            foreach strap $straps {
                lassign $strap strap_layer x1 y1 x2 y2
                if {$strap_layer eq $layer && $x >= $x1 - 0.0005 && $x <= $x2 + 0.0005 && $y >= $y1 - 0.0005 && $y <= $y2 + 0.0005} {
                    set on 1
                    break
                }
            }
            if {!$on} {
                lappend off "$layer $x $y"
            }
        }
        result [expr {[llength $found] == $count && [llength $straps] && ![llength $off]}] \
            "$level bump_points $file $net: [llength $found] feed points, stated $count, [llength $off] off the $net straps [lrange $off 0 3]"
    }
    if {![dict exists $points VDD] || ![dict exists $points VSS]} {
        fail "$level bumps $file: needs feed points of VDD and VSS"
        return
    }

    # a file with pads is held to them, one without is read as pads centred on the fed straps
    if {[dict size $pads]} {
        check_pads $level $file $lef $figures $tech $pad $points $pads
        return
    }

    # Pads of opposite nets at one height closer than the pad spacing cannot both be drawn.
    set heights {}
    foreach point [dict get $points VSS] {
        dict lappend heights [nm [lindex $point 2]] [lindex $point 1]
    }
    set pairs 0
    set strap_pairs {}
    set closest ""
    foreach point [dict get $points VDD] {
        lassign $point layer x y
        if {![dict exists $heights [nm $y]]} {
            continue
        }
        foreach other [dict get $heights [nm $y]] {
            set distance [expr {abs($x - $other)}]
            if {$distance < $pad + $spacing - 0.0005} {
                incr pairs
                dict set strap_pairs "$x $other" 1
                if {$closest eq "" || $distance < $closest} {
                    set closest $distance
                }
            }
        }
    }
    puts "FIGURE $level bump_pad $file: $pad um pads, $spacing um Pad spacing; $pairs VDD and VSS feed points at one height on straps\
closer than [format %g [expr {$pad + $spacing}]] um, on [dict size $strap_pairs] strap pairs, closest [expr {$closest eq "" ? "none" : "[format %g $closest] um"}]"

    # without pads, a pad is taken as centred on each of the outermost straps that carry feed points
    set xs [lsort -real [lmap point [concat [dict get $points VDD] [dict get $points VSS]] {lindex $point 1}]]
    set west [expr {[lindex $xs 0] - $pad / 2.0}]
    set east [expr {[lindex $xs end] + $pad / 2.0}]
    lassign [dict get $lef size] width height
    set reach [dict create west [expr {-$west}] east [expr {$east - $width}]]
    foreach stated [stated_for $figures $level bump_reach $file] {
        lassign $stated side distance
        if {![dict exists $reach $side]} {
            fail "$level bump_reach $file $side: the file gives no pads, so only the west and east reach follow from it"
            continue
        }
        result [near [dict get $reach $side] $distance] \
            "$level bump_reach $file $side: pads on the outermost fed straps reach [format %.3f [dict get $reach $side]] um beyond the $side edge, stated $distance"
    }
}

proc check_pads {level file lef figures tech pad points pads} {
    set half [expr {$pad / 2.0}]

    # pad counts, and every feed point under a pad of its own net
    foreach stated [stated_for $figures $level bump_pads $file] {
        lassign $stated net count
        set found [expr {[dict exists $pads $net] ? [dict get $pads $net] : {}}]
        set unfed 0
        foreach centre $found {
            lassign $centre x y
            set fed 0
            foreach point [dict get $points $net] {
                if {abs([lindex $point 1] - $x) <= $half + 0.0005 && abs([lindex $point 2] - $y) <= $half + 0.0005} {
                    set fed 1
                    break
                }
            }
            if {!$fed} {
                incr unfed
            }
        }
        set outside {}
        foreach point [dict get $points $net] {
            lassign $point layer x y
            set under 0
            foreach centre $found {
                if {abs($x - [lindex $centre 0]) <= $half + 0.0005 && abs($y - [lindex $centre 1]) <= $half + 0.0005} {
                    set under 1
                    break
                }
            }
            if {!$under} {
                lappend outside "$x $y"
            }
        }
        result [expr {[llength $found] == $count && !$unfed && ![llength $outside]}] \
            "$level bump_pads $file $net: [llength $found] pads, stated $count, $unfed without a feed point, [llength $outside] feed points outside a $net pad [join [lrange $outside 0 3] {, }]"
    }

    # Pad spacing from the technology LEF, between every two pads
    if {![dict exists $tech layers Pad]} {
        fail "$level bump_pads $file: no Pad layer in the technology LEF"
        return
    }
    set rule [lindex [dict get $tech layers Pad] 0]
    set all {}
    dict for {net centres} $pads {
        foreach centre $centres {
            lappend all [list {*}$centre $net]
        }
    }
    set close 0
    set closest ""
    set example ""
    for {set i 0} {$i < [llength $all]} {incr i} {
        lassign [lindex $all $i] x1 y1 net1
        for {set j [expr {$i + 1}]} {$j < [llength $all]} {incr j} {
            lassign [lindex $all $j] x2 y2 net2
            set gap [expr {max(abs($x1 - $x2), abs($y1 - $y2)) - $pad}]
            if {$closest eq "" || $gap < $closest} {
                set closest $gap
            }
            if {$gap < $rule - 0.0005} {
                incr close
                if {$example eq ""} {
                    set example "$net1 ($x1, $y1) and $net2 ($x2, $y2)"
                }
            }
        }
    }
    result [expr {!$close}] \
        "$level bump_pads $file spacing: [llength $all] pads of $pad um, closest [format %.3f $closest] um apart, $close pairs closer than the Pad spacing of [format %g $rule] um $example"

    # one grid, whose pitch keeps the Pad spacing
    set grids [stated_for $figures $level bump_grid $file]
    if {[llength $grids] != 1} {
        fail "$level bump_grid $file: [llength $grids] grids stated, one needed"
        return
    }
    lassign [lindex $grids 0] x_pitch y_pitch
    set x0 [tcl::mathfunc::min {*}[lmap centre $all {lindex $centre 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap centre $all {lindex $centre 1}]]
    set off {}
    foreach centre $all {
        lassign $centre x y net
        set i [expr {($x - $x0) / $x_pitch}]
        set j [expr {($y - $y0) / $y_pitch}]
        if {abs($i - round($i)) * $x_pitch > 0.0005 || abs($j - round($j)) * $y_pitch > 0.0005} {
            lappend off "$net ($x, $y)"
        }
    }
    set wide [expr {$x_pitch >= $pad + $rule - 0.0005 && $y_pitch >= $pad + $rule - 0.0005}]
    result [expr {$wide && ![llength $off]}] \
        "$level bump_grid $file: $x_pitch x $y_pitch um from ($x0, $y0), pad and spacing [format %g [expr {$pad + $rule}]] um, [llength $off] pads off the grid [join [lrange $off 0 3] {, }]"

    # reach beyond the outline on each side
    lassign [dict get $lef size] width height
    set xs [lmap centre $all {lindex $centre 0}]
    set ys [lmap centre $all {lindex $centre 1}]
    set reach [dict create \
        west [expr {$half - [tcl::mathfunc::min {*}$xs]}] \
        east [expr {[tcl::mathfunc::max {*}$xs] + $half - $width}] \
        south [expr {$half - [tcl::mathfunc::min {*}$ys]}] \
        north [expr {[tcl::mathfunc::max {*}$ys] + $half - $height}]]
    set sides {}
    foreach stated [stated_for $figures $level bump_reach $file] {
        lassign $stated side distance
        lappend sides $side
        result [near [dict get $reach $side] $distance] \
            "$level bump_reach $file $side: pads reach [format %.3f [dict get $reach $side]] um beyond the $side edge, stated $distance"
    }
    foreach side {west east south north} {
        if {$side ni $sides} {
            fail "$level bump_reach $file $side: not stated"
        }
    }
}

if {$argc < 3} {
    puts "FAIL usage: keepout_check.tcl FIGURES TECH_LEF LEVEL=LEF ..."
    exit 1
}
set status [catch {
    set figures [read_figures [lindex $argv 0]]
    set tech [read_tech [lindex $argv 1]]
} message]
if {$status} {
    puts "FAIL inputs: $message"
    exit 1
}
foreach argument [lrange $argv 2 end] {
    if {![regexp {^(\w+)=(.+)$} $argument -> level path]} {
        fail "inputs: cannot read argument '$argument'"
        continue
    }
    if {![dict exists $figures $level]} {
        fail "$level: no figures stated for this level"
        continue
    }
    if {[catch {
        check_level $level $path $figures $tech
        check_rules $level $figures $tech
        check_bumps $level $path $figures $tech
    } message]} {
        fail "$level: $message"
    }
}
if {$checks == 0} {
    fail "keepout_check: nothing checked"
}
if {$failures} {
    puts "FAIL keepout_check: $failures of $checks items failed"
    exit 1
}
puts "PASS keepout_check: $checks items"
