# Deliberately wrong top layout for the floorplan check: the east-most tile moves 10 um further
# east, which widens its channel beyond the limit. check_floorplan must fail on the tile channels.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set east "NULL"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lstm_tile" && ($east eq "NULL" || [[$inst getBBox] xMin] > [[$east getBBox] xMin])} {
        set east $inst
    }
}
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
$east setPlacementStatus FIRM
puts "FAULT moved [$east getName] 10 um east"
write_db $::env(FAULT_OUTPUT)
