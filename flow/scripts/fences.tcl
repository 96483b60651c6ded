# Cells that the tree builder or the repairs put inside an exclusive fence belong to no group, and
# the legalizer finds no place for them outside it (DPL-0036). Each joins the group of the fence
# that holds it.
proc join_fences {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        set boxes [$region getBoundaries]
        set joined 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isCore]} {
                continue
            }
            set cell [$inst getBBox]
            set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
            set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
            foreach box $boxes {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
        }
        puts "fence [$group getName]: $joined cells joined"
    }
}
