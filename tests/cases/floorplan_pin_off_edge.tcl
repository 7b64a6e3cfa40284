# Arrival pin moved to the north edge
# Expect: FAIL pin_sides
set bterm [[ord::get_db_block] findBTerm arrival_tvalid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
set die [[ord::get_db_block] getDieArea]
odb::dbBox_create $pin $layer 10000 [expr {[$die yMax] - 100}] 10100 [$die yMax]
$pin setPlacementStatus PLACED
