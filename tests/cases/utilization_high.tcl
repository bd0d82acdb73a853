# a tenth more standard-cell area at the floorplan, in a copy

read_db $::env(FLOW_DIR)/4_scan.odb
set block [ord::get_db_block]
set property [odb::dbDoubleProperty_find $block start_cell_area]
$property setValue [expr {[$property getValue] * 1.1}]
write_db $::env(FLOW_DIR)/check_floorplan_utilization.odb
