# Each scan lockup latch is clocked from the net that clocks the tile it feeds, that is from the
# trunk. The tree builder hung the latches on whatever register leaf lay nearest them, below the
# tiles: on the routed top of runs/engine_route_2.rst that leaf came 652 ps late at SS, and the
# half cycle from the latch to the tile's scan_in missed setup by 1.3 ps in func mode. On the
# trunk (about 280 ps) the latch opens half a cycle after the tile's clock pin and closes with it:
# a top register launches at its own arrival, 500 ps or more, long after the latch has closed on
# that edge, so the latch takes the data at the falling edge and the tile's registers take it at
# the next rising one, with hundreds of picoseconds to spare on both sides. Clocked from the
# feeding register's own leaf, a gated and later one, the latch missed by 52 ps (runs/engine_route_2.rst).
# Clock buffers left without loads are taken out, up the tree. Returns the surviving nets whose
# pins changed, by name.
proc clock_lockups_from_tiles {macro_pin} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        if {![string match scan_lockup_* [$inst getName]]} {
            continue
        }
        set clock NULL
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set clock [[[$iterm getInst] findITerm $macro_pin] getNet]
                set tile [[$iterm getInst] getName]
            }
        }
        if {$clock eq "NULL"} {
            error "[$inst getName] feeds no clocked block"
        }
        set latch_clock [$inst findITerm CLK]
        set old [$latch_clock getNet]
        if {$old eq $clock} {
            continue
        }
        $latch_clock disconnect
        $latch_clock connect $clock
        dict set changed [$clock getName] $clock
        puts "[$inst getName] clocked from [$clock getName], the clock of $tile"
        # the old leaf, and its buffers up the tree while they drive nothing
        set net $old
        while {$net ne "NULL"} {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    incr loads
                }
            }
            if {$loads || [llength [$net getBTerms]]} {
                dict set changed [$net getName] $net
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
                dict set changed [$net getName] $net
                break
            }
            set buffer [$driver getInst]
            set next [[$buffer findITerm A] getNet]
            puts "clock buffer [$buffer getName] left without loads, taken out"
            dict unset changed [$net getName]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            set net $next
        }
    }
    return $changed
}
