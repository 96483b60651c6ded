# result registers of h, by slot and bit (brackets in the database's names are escaped)
proc result_registers {block} {
    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp {^(u_cells/g_slot\\\[([0-9]+)\\\]\.u_pipe)/result_h\\\[([0-7])\\\]\$} [$inst getName] -> pipe slot bit]} {
            dict set registers $slot pipe $pipe
            dict set registers $slot $bit $inst
        }
    }
    if {[dict size $registers] != 4} {
        error "eco: expected the result registers of 4 slots, found [dict size $registers]"
    }
    dict for {slot found} $registers {
        if {[dict size $found] != 9} {
            error "eco: slot $slot has [expr {[dict size $found] - 1}] result_h registers, 8 expected"
        }
    }
    return $registers
}

# Setup and hold at SS and FF at the D pin of every result register of h, which are the
# paths that the change touches.
proc report_result_paths {registers file_name} {
    set report [open $file_name w]
    puts $report "slot bit setup_slow_ps hold_fast_ps hold_slow_ps setup_fast_ps"
    dict for {slot found} $registers {
        for {set bit 0} {$bit < 8} {incr bit} {
            set pin [get_pins [[dict get $found $bit] getName]/D]
            set slacks {}
            foreach {scene delay} {slow max fast min slow min fast max} {
                set path [find_timing_paths -to $pin -path_delay $delay -scenes $scene]
                lappend slacks [format %.1f [get_property $path slack]]
            }
            puts $report "$slot $bit [join $slacks { }]"
        }
    }
    close $report
}
