# Deliberately wrong tile layout for the floorplan check: clk moves from the centre of the south
# edge to the north edge. check_floorplan must fail on the pin side.
read_db build/lstm_tile/4_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set height [expr {[$box yMax] - [$box yMin]}]
set x [$box xMin]
set width [expr {[$box xMax] - $x}]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
file mkdir build/check_floorplan/lstm_tile
write_db build/check_floorplan/lstm_tile/4_place.odb
file copy -force build/lstm_tile/2_floorplan.odb build/check_floorplan/lstm_tile/2_floorplan.odb
