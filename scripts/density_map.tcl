# Standard-cell utilization by tile: the area of the placed standard cells
# (fillers and taps left out) over the free site area of each tile, that is
# the tile less the macros and their halos. North is at the top. A tile with
# no free area prints as "-". A database without placed cells stops it.
#
# DENSITY_ODB database, DENSITY_COLUMNS and DENSITY_ROWS the tiles (10 x 6)
read_db $::env(DENSITY_ODB)
source flow/config.tcl

set columns [expr {[info exists ::env(DENSITY_COLUMNS)] ? $::env(DENSITY_COLUMNS) : 10}]
set rows [expr {[info exists ::env(DENSITY_ROWS)] ? $::env(DENSITY_ROWS) : 6}]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set tile_w [expr {double([$core xMax] - $x0) / $columns}]
set tile_h [expr {double([$core yMax] - $y0) / $rows}]

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}

# area of a box spread over the tiles it covers
proc spread {name box} {
  upvar $name tiles
  global columns rows x0 y0 tile_w tile_h
  lassign $box bx0 by0 bx1 by1
  set c0 [expr {max(0, int(($bx0 - $x0) / $tile_w))}]
  set c1 [expr {min($columns - 1, int(($bx1 - $x0) / $tile_w))}]
  set r0 [expr {max(0, int(($by0 - $y0) / $tile_h))}]
  set r1 [expr {min($rows - 1, int(($by1 - $y0) / $tile_h))}]
  for {set c $c0} {$c <= $c1} {incr c} {
    for {set r $r0} {$r <= $r1} {incr r} {
      set tx0 [expr {$x0 + $c * $tile_w}]
      set ty0 [expr {$y0 + $r * $tile_h}]
      set area [expr {[overlap $bx0 $bx1 $tx0 [expr {$tx0 + $tile_w}]] * [overlap $by0 $by1 $ty0 [expr {$ty0 + $tile_h}]]}]
      if {![dict exists $tiles "$c,$r"]} {
        dict set tiles "$c,$r" 0.0
      }
      dict set tiles "$c,$r" [expr {[dict get $tiles "$c,$r"] + $area}]
    }
  }
}

set cells [dict create]
set blocked [dict create]
set placed 0
set halo [expr {$macro_halo * $unit}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master isBlock]} {
    lassign $coords bx0 by0 bx1 by1
    spread blocked [list [expr {$bx0 - $halo}] [expr {$by0 - $halo}] [expr {$bx1 + $halo}] [expr {$by1 + $halo}]]
    continue
  }
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  incr placed
  spread cells $coords
}
if {!$placed} {
  error "density_map: no placed standard cell in $::env(DENSITY_ODB)"
}

set tile_area [expr {$tile_w * $tile_h}]
puts [format "density_map: %d placed cells, %d x %d tiles of %.1f x %.1f um, north at the top" \
  $placed $columns $rows [expr {$tile_w / $unit}] [expr {$tile_h / $unit}]]
set total_cells 0.0
set total_free 0.0
for {set r [expr {$rows - 1}]} {$r >= 0} {incr r -1} {
  set line [format "  y %6.1f " [expr {($y0 + $r * $tile_h) / $unit}]]
  for {set c 0} {$c < $columns} {incr c} {
    set used [expr {[dict exists $cells "$c,$r"] ? [dict get $cells "$c,$r"] : 0.0}]
    set gone [expr {[dict exists $blocked "$c,$r"] ? [dict get $blocked "$c,$r"] : 0.0}]
    set free [expr {$tile_area - min($gone, $tile_area)}]
    set total_cells [expr {$total_cells + $used}]
    set total_free [expr {$total_free + $free}]
    if {$free < 0.05 * $tile_area} {
      append line [format " %5s" -]
    } else {
      append line [format " %4.0f%%" [expr {100.0 * $used / $free}]]
    }
  }
  puts $line
}
puts [format "density_map: %.1f%% of the free core area over all tiles" [expr {100.0 * $total_cells / $total_free}]]
