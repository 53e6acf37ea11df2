# strip_valid moved to the middle of the north edge
set pin [lindex [[$block findBTerm strip_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]
