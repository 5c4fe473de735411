# one append pin moved from the north edge to the south edge
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm {app_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [[$block getDieArea] yMin] [expr {$x + $width}] [expr {[[$block getDieArea] yMin] + $height}]
write_def $::env(BROKEN)
