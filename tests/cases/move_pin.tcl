# dc_valid moved from the north edge to the south-west, in a copy

read_db $::env(FLOW_DIR)/4_scan.odb
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm dc_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {[[$block getDieArea] dx] / 10}]
set width [$box getDX]
set length [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $length
write_db $::env(FLOW_DIR)/check_floorplan_bad.odb
