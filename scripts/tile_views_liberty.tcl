if {[llength $argv] < 6} {
    puts "usage: tclsh scripts/tile_views_liberty.tcl DERATE FORM FORM_FIGURES LIBERTY FIGURES ..."
    exit 2
}
lassign $argv derate form form_figures liberty
set paths [lrange $argv 4 end]

proc read_dict {path keys} {
    set file [open $path]
    set figures [read $file]
    close $file
    if {[catch {dict size $figures}]} {
        error "$path: not a figure file"
    }
    foreach key $keys {
        if {![dict exists $figures $key]} {
            error "$path: no $key"
        }
    }
    return $figures
}

proc key {value} {
    return [format %.5f $value]
}

proc sorted_keys {values} {
    return [lsort -real -unique [lmap value $values {key $value}]]
}

# figures by clk slew and data slew, and by clk slew and output load, each point exactly once
set inputs {}
set outputs {}
foreach path $paths {
    set figures [read_dict $path clock_slew]
    set clock [key [dict get $figures clock_slew]]
    if {[dict exists $figures inputs]} {
        set point [key [dict get $figures slew]]
        if {[dict exists $inputs $clock $point]} {
            error "$path: a second figure file at clk $clock ps, data $point ps"
        }
        dict set inputs $clock $point [dict get $figures inputs]
    } elseif {[dict exists $figures outputs]} {
        set point [key [dict get $figures load]]
        if {[dict exists $outputs $clock $point]} {
            error "$path: a second figure file at clk $clock ps, $point fF"
        }
        dict set outputs $clock $point [dict get $figures outputs]
    } else {
        error "$path: neither inputs nor outputs"
    }
}
set clocks [sorted_keys [dict keys $inputs]]
if {![llength $clocks] || $clocks ne [sorted_keys [dict keys $outputs]]} {
    error "clk slews [dict keys $inputs] for the inputs and [dict keys $outputs] for the outputs"
}
set slews [sorted_keys [dict keys [dict get $inputs [lindex $clocks 0]]]]
set loads [sorted_keys [dict keys [dict get $outputs [lindex $clocks 0]]]]
foreach clock $clocks {
    if {[sorted_keys [dict keys [dict get $inputs $clock]]] ne $slews} {
        error "data slews at clk $clock ps are [dict keys [dict get $inputs $clock]], not $slews"
    }
    if {[sorted_keys [dict keys [dict get $outputs $clock]]] ne $loads} {
        error "loads at clk $clock ps are [dict keys [dict get $outputs $clock]], not $loads"
    }
}
if {[llength $slews] < 2 || [llength $clocks] < 2} {
    error "tables need two points or more: clk slews $clocks, data slews $slews"
}

# the form's own loads, exactly
source [file join [file dirname [info script]] port_figures.tcl]
set form_loads [sorted_keys [figures_form_loads $form]]
if {$form_loads ne $loads} {
    error "$form has loads $form_loads, the outputs were timed at $loads"
}
set tree [dict get [read_dict $form_figures tree] tree]

# one value for each index point of a table, rows by clk slew
proc table_values {grid points pin path {factor 1.0}} {
    global clocks
    set rows {}
    foreach clock $clocks {
        set row {}
        foreach point $points {
            set value [dict get $grid $clock $point]
            if {![dict exists $value {*}[concat [list $pin] $path]]} {
                error "no figure for $pin [join $path] at clk $clock ps, point $point"
            }
            lappend row [format %.5f [expr {[dict get $value {*}[concat [list $pin] $path]] / $factor}]]
        }
        lappend rows "\"[join $row ,]\""
    }
    return [join $rows ", "]
}

proc table {indent name template points values} {
    global clocks
    return [list "$indent$name\($template\) \{" \
                 "$indent  index_1(\"[join $clocks ,]\");" \
                 "$indent  index_2(\"[join $points ,]\");" \
                 "$indent  values($values);" \
                 "$indent\}"]
}

# The top's SDC derates the tile's arcs by its own OCV factor, late and early, on top of the
# derates that the flat figures already carry, so each clock-to-output value is divided by it.
set late [expr {1.0 + $derate}]
set early [expr {1.0 - $derate}]

proc input_pin {header lines} {
    global inputs slews used
    set pin [lindex [regexp -inline {pin\("([^"]+)"\)} $header] 1]
    set indent [lindex [regexp -inline {^\s*} $header] 0]
    set checks {}
    set capacitance ""
    foreach line $lines {
        regexp {^\s*capacitance\s*:\s*([-0-9.]+)\s*;} $line -> capacitance
        if {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
            if {$type ni {setup_rising hold_rising}} {
                error "input $pin: a $type arc"
            }
            lappend checks [dict get {setup_rising setup hold_rising hold} $type]
        }
    }
    set out [list $header "$indent  direction : input;" "$indent  capacitance : $capacitance;"]
    foreach check $checks {
        lappend out "$indent  timing() \{" "$indent    related_pin : \"clk\";" "$indent    timing_type : ${check}_rising;"
        foreach rf {rise fall} {
            lappend out {*}[table "$indent    " ${rf}_constraint tile_constraint $slews \
                [table_values $inputs $slews $pin [list $check $rf]]]
            incr used [llength $::clocks]
        }
        lappend out "$indent  \}"
    }
    lappend out "$indent\}"
    return $out
}

proc output_pin {header lines} {
    global outputs loads late early used
    set pin [lindex [regexp -inline {pin\("([^"]+)"\)} $header] 1]
    set indent [lindex [regexp -inline {^\s*} $header] 0]
    set edges {}
    foreach line $lines {
        if {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type] && $type ne "rising_edge"} {
            error "output $pin: a $type arc"
        }
        if {[regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
            lappend edges $rf
        }
    }
    # The earliest delays go in timing groups of one edge each. OpenSTA keeps only the last of two
    # groups with the same pins, type and edges, and takes the latest of parallel arcs for max
    # paths and the earliest for min paths (tests/cases/tile_views/parallel_arcs.tcl).
    set out [list $header "$indent  direction : output;" "$indent  capacitance : 0.0000;"]
    lappend out "$indent  timing() \{" "$indent    related_pin : \"clk\";" "$indent    timing_type : rising_edge;"
    foreach rf $edges {
        lappend out {*}[table "$indent    " cell_$rf tile_output $loads [table_values $outputs $loads $pin [list max $rf] $late]]
        lappend out {*}[table "$indent    " ${rf}_transition tile_output $loads [table_values $outputs $loads $pin [list max_slew $rf]]]
        incr used [llength $::clocks]
    }
    lappend out "$indent  \}"
    foreach rf $edges {
        lappend out "$indent  timing() \{" "$indent    related_pin : \"clk\";" "$indent    timing_type : rising_edge;"
        lappend out {*}[table "$indent    " cell_$rf tile_output $loads [table_values $outputs $loads $pin [list min $rf] $early]]
        lappend out {*}[table "$indent    " ${rf}_transition tile_output $loads [table_values $outputs $loads $pin [list min_slew $rf]]]
        lappend out "$indent  \}"
        incr used [llength $::clocks]
    }
    lappend out "$indent\}"
    return $out
}

# the clock-tree paths of the form, set to the flat figures at the middle clk slew
proc clock_pin {header lines} {
    global tree
    set out [list $header]
    set type ""
    set table ""
    foreach line $lines {
        if {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
        } elseif {[regexp {^(\s*)values\("[^"]*"\);$} $line -> indent]} {
            set side [string range $type 0 2]
            if {![dict exists $tree $side $table]} {
                error "no $side clock-tree figure for $table"
            }
            set line "${indent}values(\"[format %.5f [lindex [dict get $tree $side $table] 0]]\");"
        }
        lappend out $line
    }
    return $out
}

# the form, pin by pin
set in [open $form]
set lines [split [read $in] "\n"]
close $in
set out {}
set used 0
set pins 0
set templates 0
for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent] && !$templates} {
        lappend out "${indent}lu_table_template(tile_constraint) \{" \
                    "$indent  variable_1 : related_pin_transition;" \
                    "$indent  variable_2 : constrained_pin_transition;" \
                    "$indent  index_1(\"[join $clocks ,]\");" \
                    "$indent  index_2(\"[join $slews ,]\");" \
                    "$indent\}" \
                    "${indent}lu_table_template(tile_output) \{" \
                    "$indent  variable_1 : input_net_transition;" \
                    "$indent  variable_2 : total_output_net_capacitance;" \
                    "$indent  index_1(\"[join $clocks ,]\");" \
                    "$indent  index_2(\"[join $loads ,]\");" \
                    "$indent\}"
        set templates 1
    }
    if {![regexp {^\s*pin\("[^"]+"\)\s*\{$} $line]} {
        lappend out $line
        continue
    }
    set header $line
    set depth 1
    set body {}
    while {$depth > 0} {
        incr number
        if {$number >= [llength $lines]} {
            error "$form: $header is not closed"
        }
        set line [lindex $lines $number]
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth > 0} {
            lappend body $line
        }
    }
    set text [join $body "\n"]
    if {[string match *clock_tree_path* $text]} {
        lappend out {*}[clock_pin $header [concat $body [list $line]]]
    } elseif {[string match *timing()* $text] && [regexp {direction\s*:\s*input} $text]} {
        lappend out {*}[input_pin $header $body]
        incr pins
    } elseif {[string match *timing()* $text] && [regexp {direction\s*:\s*output} $text]} {
        lappend out {*}[output_pin $header $body]
        incr pins
    } else {
        lappend out $header {*}$body $line
    }
}
if {!$templates} {
    error "$form: no lu_table_template(template_1)"
}

# every pin with figures must have found its arcs
set expected 0
foreach pin [dict keys [dict get $inputs [lindex $clocks 0] [lindex $slews 0]]] {
    dict for {check edges} [dict get $inputs [lindex $clocks 0] [lindex $slews 0] $pin] {
        incr expected [expr {[dict size $edges] * [llength $clocks]}]
    }
}
foreach pin [dict keys [dict get $outputs [lindex $clocks 0] [lindex $loads 0]]] {
    incr expected [expr {2 * [dict size [dict get $outputs [lindex $clocks 0] [lindex $loads 0] $pin max]] * [llength $clocks]}]
}
if {$used != $expected} {
    error "$used tables written, $expected from the figures"
}
set file [open $liberty.new w]
puts -nonewline $file [join $out "\n"]
close $file
file rename -force $liberty.new $liberty
puts [format "%s: %d pins, %d tables at clk %s ps, data %s ps, loads %s fF, clock-to-output divided by %.2f and %.2f" \
    $liberty $pins $used [join $clocks /] [join $slews /] [join $loads /] $late $early]
