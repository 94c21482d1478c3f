read_db $::env(STAGE_DB)
set block [ord::get_db_block]

set macro [$block findInst u_qbuf1.u_macro]
set before [$macro getBBox]
set y_min [$before yMin]
$macro setPlacementStatus PLACED
$macro setOrient MX
lassign [$macro getLocation] x y
$macro setLocation $x [expr {$y + $y_min - [[$macro getBBox] yMin]}]
$macro setPlacementStatus FIRM

set die [$block getDieArea]
set pin [lindex [[$block findBTerm irq] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 500}] [expr {$y - 150}] [$die xMax] [expr {$y + 150}]
$pin setPlacementStatus FIRM

write_db $::env(PNR_DIR)/spoiled.odb
