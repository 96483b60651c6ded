# Cells that the tree builder or the repairs put inside an exclusive fence belong to no group, and
# the legalizer finds no place for them outside it (DPL-0036). Each joins the group of the fence
# that holds it while the fence has room: those that connect to the fence's own cells first, then
# the others, up to 90% of the fence's area. The rest stay free, and the legalizer moves them out.
# Joining all of them overfilled the top's weight-read fence at global route, where 198 cells had
# landed in it, hold buffers of the tiles' inputs among them (DPL-0036, runs/engine_cts_7.rst).
proc join_fences {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        set boxes [$region getBoundaries]
        set room 0.0
        foreach box $boxes {
            set room [expr {$room + 0.90 * double([$box getDX]) * [$box getDY]}]
        }
        foreach inst [$group getInsts] {
            set cell [$inst getBBox]
            set room [expr {$room - double([$cell getDX]) * [$cell getDY]}]
        }
        set connected {}
        set others {}
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isCore]} {
                continue
            }
            set cell [$inst getBBox]
            set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
            set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
            foreach box $boxes {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set linked 0
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net isSpecial]} {
                            continue
                        }
                        foreach other [$net getITerms] {
                            if {[[$other getInst] getGroup] eq $group} {
                                set linked 1
                                break
                            }
                        }
                        if {$linked} {
                            break
                        }
                    }
                    if {$linked} {
                        lappend connected $inst
                    } else {
                        lappend others $inst
                    }
                    break
                }
            }
        }
        set joined 0
        set left 0
        foreach inst [concat $connected $others] {
            set cell [$inst getBBox]
            set area [expr {double([$cell getDX]) * [$cell getDY]}]
            if {$area <= $room} {
                $group addInst $inst
                set room [expr {$room - $area}]
                incr joined
            } else {
                incr left
            }
        }
        puts "fence [$group getName]: $joined cells joined, $left left free for the legalizer to move out"
    }
}
