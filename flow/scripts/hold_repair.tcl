# Hold repair with the kit's hold delay cells, where a level's settings name them (hold_delay_cells).
# The flow's list of cells not to use bars every *xp* cell, the HB delay cells among them, so hold
# repair strings several buffers on an endpoint that misses by tens of picoseconds: 1,623 buffers
# for 689 endpoints at the top's global route of runs/signoff_8.rst, most at SRAM inputs. The delay
# cells are allowed for this repair only, and barred again after it, so that the setup and
# electrical repairs never pick them.
proc repair_hold_with_delay_cells {margin} {
    global hold_delay_cells setup_margin hold_buffer_percent
    set cells [get_lib_cells [lmap cell $hold_delay_cells {string cat */ $cell}]]
    if {[llength $cells] != 2 * [llength $hold_delay_cells]} {
        error "hold delay cells: [llength $cells] library cells found for $hold_delay_cells at two corners"
    }
    set before [hold_cells_by_master]
    unset_dont_use $cells
    repair_timing -hold -setup_margin $setup_margin -hold_margin $margin \
        -max_buffer_percent $hold_buffer_percent -skip_gate_cloning -verbose
    set_dont_use $cells
    set added {}
    dict for {master count} [hold_cells_by_master] {
        set old [expr {[dict exists $before $master] ? [dict get $before $master] : 0}]
        if {$count != $old} {
            dict set added $master [expr {$count - $old}]
        }
    }
    puts "hold repair: hold cells added by master: $added"
}

# The repair names its cells hold and a number, behind the hierarchical prefix of the module that it
# puts them in. With the delay cells, RSZ-0032 reported fewer than the repair added (285 where the
# database gained 981 HB4xp67 at the first global route of runs/signoff_9.rst), so the cells are
# counted here by name.
proc hold_cells_by_master {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
            dict incr masters [[$inst getMaster] getName]
        }
    }
    return $masters
}
