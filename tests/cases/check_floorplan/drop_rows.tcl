# Deliberately wrong tile floorplan for the floorplan check: the northern tenth of the rows is
# lost, so the cells fill a smaller core. check_floorplan must fail on the starting utilization.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set cut [expr {[$core yMax] - [$core dy] / 10}]
set dropped 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $cut} {
        odb::dbRow_destroy $row
        incr dropped
    }
}
$block setCoreArea [$block computeCoreArea]
puts "FAULT dropped $dropped rows"
write_db $::env(FAULT_OUTPUT)
