# Die at 1.50:1, below the top's aspect band
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + round([$die dx] / 1.5)}]]
