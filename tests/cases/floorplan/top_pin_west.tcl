# scan_en moved to the middle of the west edge
set pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set die [$block getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $pin $layer [$die xMin] $y [expr {[$die xMin] + $height}] [expr {$y + $width}]
