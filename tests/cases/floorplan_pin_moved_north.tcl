# Sample pin moved to the north edge

set moved [lindex [[$block findBTerm smp_valid] getBPins] 0]
set box [lindex [$moved getBoxes] 0]
set layer [$box getTechLayer]
set x_min [$box xMin]
set x_max [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $moved $layer $x_min [expr {[$die yMax] - $height}] $x_max [$die yMax]
