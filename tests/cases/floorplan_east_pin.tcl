# Bad floorplan: an output pin on the east edge and an east slice not mirrored

set block [ord::get_db_block]
set die [$block getDieArea]

# Move weight_data[0] to the east edge on M4
set bterm [$block findBTerm "weight_data\[0\]"]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
set layer [[ord::get_db_tech] findLayer M4]
set y [expr {[$die yMax] / 2}]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 600}] [expr {$y - 12}] [$die xMax] [expr {$y + 12}]
$pin setPlacementStatus PLACED

# Turn u_slice_se back to R0
set slice [$block findInst u_slice_se]
$slice setPlacementStatus PLACED
$slice setOrient R0
$slice setPlacementStatus FIRM
