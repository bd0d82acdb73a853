# a row put into the blocked gap between the two stacked hold macros, in a
# copy, as a floorplan that did not cut its rows at the macros would leave it

read_db $::env(FLOW_DIR)/4_scan.odb
set block [ord::get_db_block]
proc find_macro {pattern} {
  set found [lsearch -all -inline -regexp [lmap inst [$::block getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "row_in_gap: [llength $found] instances match $pattern"
  }
  return [$::block findInst [lindex $found 0]]
}
set lower [find_macro {u_return[./]u_hold0[./]u_ram$}]
set upper [find_macro {u_return[./]u_hold1[./]u_ram$}]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set y [[$lower getBBox] yMax]
if {[[$upper getBBox] yMin] - $y < [$site getHeight]} {
  error "row_in_gap: the gap between the hold macros is under one row"
}
set x [[$lower getBBox] xMin]
set count [expr {[[$lower getBBox] getDX] / [$site getWidth]}]
odb::dbRow_create $block ROW_IN_GAP $site $x $y R0 HORIZONTAL $count [$site getWidth]
write_db $::env(FLOW_DIR)/check_floorplan_gap.odb
