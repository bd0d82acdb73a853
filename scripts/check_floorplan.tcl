source flow/config.tcl

# CHECK_ODB names a damaged copy for the check's own test
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(FLOW_DIR)/4_scan.odb"}]
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / $::unit}]
}

proc result {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline as frozen, and the utilization that it gives
result [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] outline \
  [format "die %.3f x %.3f um against %.3f x %.3f" $width $height $die_width $die_height]

# The starting utilization must be 53% within a point. A miss may be listed in
# signoff/pending under check-floorplan/utilization, and that row excuses only
# the figure that it gives, so any other netlist still fails.
set start_target 0.53
set start_tolerance 0.01
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set listed ""
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^check-floorplan/utilization\s.*starting utilization ([0-9.]+)%} $line -> figure]} {
      set listed $figure
    }
  }
  close $handle
}
set property [odb::dbDoubleProperty_find $block start_cell_area]
if {$property eq "NULL"} {
  result 0 utilization "the database has no start_cell_area, so the starting utilization can't be read"
} else {
  set start [expr {([$property getValue] + $macro_area) / $core_area}]
  set detail [format "starting %.1f%% against %.0f%% within %.0f point, placed %.1f%% with taps and repair" \
    [expr {100 * $start}] [expr {100 * $start_target}] [expr {100 * $start_tolerance}] \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  if {abs($start - $start_target) <= $start_tolerance} {
    result 1 utilization $detail
  } elseif {$listed ne "" && [format %.1f [expr {100 * $start}]] eq [format %.1f $listed]} {
    puts "OPEN utilization: $detail, a miss listed in $pending_file"
  } else {
    result 0 utilization $detail
  }
}

# macros: inside the core, on the manufacturing grid, apart, held
set grid [expr {round([$tech getManufacturingGrid])}]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  result [expr {$inside && $on_grid && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro \
    [format "%s at %.3f %.3f %s, %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient] [$inst getPlacementStatus]]
}
# rows that reach into the rectangle x1 y1 x2 y2 (database units)
proc rows_in {x1 y1 x2 y2} {
  set names {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend names [$row getName]
    }
  }
  return $names
}

# A gap under the channel width passes only when it is blocked: no row
# reaches into the space between the two macros, so no cell can be put there.
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    set p [$a getBBox]
    set q [$b getBBox]
    set x_gap [expr {max([$q xMin] - [$p xMax], [$p xMin] - [$q xMax])}]
    set y_gap [expr {max([$q yMin] - [$p yMax], [$p yMin] - [$q yMax])}]
    if {$x_gap < 0 && $y_gap < 0} {
      result 0 overlap "[$a getName] and [$b getName]"
    } elseif {$x_gap < 0 || $y_gap < 0} {
      set gap [um [expr {max($x_gap, $y_gap)}]]
      if {$gap > 0 && $gap < $channel_min} {
        if {$y_gap < 0} {
          set space [list [expr {min([$p xMax], [$q xMax])}] [expr {max([$p yMin], [$q yMin])}] \
            [expr {max([$p xMin], [$q xMin])}] [expr {min([$p yMax], [$q yMax])}]]
        } else {
          set space [list [expr {max([$p xMin], [$q xMin])}] [expr {min([$p yMax], [$q yMax])}] \
            [expr {min([$p xMax], [$q xMax])}] [expr {max([$p yMin], [$q yMin])}]]
        }
        set rows [rows_in {*}$space]
        set pair [format "%.3f um between %s and %s" $gap [$a getName] [$b getName]]
        if {[llength $rows]} {
          result 0 channel [format "%s, under %.1f, and rows reach into it: %d, the first %s" $pair $channel_min \
            [llength $rows] [lindex $rows 0]]
        } else {
          result 1 channel [format "%s, under %.1f but blocked: no row in it" $pair $channel_min]
        }
      }
    }
  }
}

# side of a macro that carries its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    dict incr sides west [expr {[$pin xMin] == [$box xMin]}]
    dict incr sides east [expr {[$pin xMax] == [$box xMax]}]
    dict incr sides south [expr {[$pin yMin] == [$box yMin]}]
    dict incr sides north [expr {[$pin yMax] == [$box yMax]}]
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

proc find_macro {pattern} {
  foreach inst $::macros {
    if {[regexp "^$pattern\$" [$inst getName]]} {
      return $inst
    }
  }
  result 0 macro "no macro matches $pattern"
  return ""
}

proc expect_side {inst side} {
  set found [pin_side $inst]
  result [expr {$found eq $side}] orientation "[$inst getName] [$inst getOrient], pins face $found, expected $side"
}

set bank_west [find_macro {u_predictor[./]u_bank0[./]u_ram}]
set bank_east [find_macro {u_predictor[./]u_bank1[./]u_ram}]
set ways {}
foreach way {0 1 2 3} {
  lappend ways [find_macro "u_metadata\[./\]u_way$way\[./\]u_ram"]
}
set holds [list [find_macro {u_return[./]u_hold0[./]u_ram}] [find_macro {u_return[./]u_hold1[./]u_ram}]]
set tolerance [expr {round(0.1 * $unit)}]

if {$bank_west ne "" && $bank_east ne ""} {
  expect_side $bank_west east
  expect_side $bank_east west
  set channel [um [expr {[[$bank_east getBBox] xMin] - [[$bank_west getBBox] xMax]}]]
  result [expr {$channel >= $predictor_channel}] predictor [format "channel %.3f um, at least %.1f" $channel $predictor_channel]
  foreach bank [list $bank_west $bank_east] {
    set gap [um [expr {[$core yMax] - [[$bank getBBox] yMax]}]]
    result [expr {$gap <= 0.1}] predictor [format "%s %.3f um from the north edge" [$bank getName] $gap]
  }
}

if {[llength $ways] == 4 && "" ni $ways} {
  lassign $ways way_nw way_ne way_sw way_se
  foreach way [list $way_nw $way_sw] {
    expect_side $way east
  }
  foreach way [list $way_ne $way_se] {
    expect_side $way west
  }
  set west_edge [expr {max([[$way_nw getBBox] xMax], [[$way_sw getBBox] xMax])}]
  set east_edge [expr {min([[$way_ne getBBox] xMin], [[$way_se getBBox] xMin])}]
  set channel [um [expr {$east_edge - $west_edge}]]
  set offset [expr {[um [expr {($west_edge + $east_edge) / 2}]] - $width / 2}]
  result [expr {$channel >= $way_channel && abs($offset) <= 1.0}] ways \
    [format "channel %.3f um, at least %.1f, its centre %.3f um from the centre line" $channel $way_channel $offset]
}

if {"" ni $holds} {
  foreach hold $holds {
    expect_side $hold west
    set gap [um [expr {[$core xMax] - [[$hold getBBox] xMax]}]]
    result [expr {$gap <= 0.1}] return [format "%s %.3f um from the east edge" [$hold getName] $gap]
  }
  set others 0
  foreach inst $macros {
    if {$inst ni $holds} {
      set others [expr {max($others, [[$inst getBBox] xMax])}]
    }
  }
  set column [um [expr {[$core xMax] - $others}]]
  result [expr {$column >= $return_column}] return [format "column %.3f um wide east of the other macros, at least %.1f" $column $return_column]
}

# keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * $unit) - 1}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo && [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
      lappend intruders "[$inst getName] by [$macro getName]"
    }
  }
}
result [expr {![llength $intruders]}] halo \
  [expr {[llength $intruders] ? "[llength $intruders] cells, the first [lindex $intruders 0]" : "no cell within $macro_halo um of a macro"}]

# pins: edge and span by interface, layers
proc pin_edge {box} {
  global die
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  return none
}
lassign $signal_layers lowest highest
set lowest [[$tech findLayer $lowest] getRoutingLevel]
set highest [[$tech findLayer $highest] getRoutingLevel]
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend misplaced "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set plan ""
  foreach {key edge from to} $pin_plan {
    if {[string match $key* $name] && ([string index $key end] eq "_" || $key eq $name)} {
      set plan [list $edge $from $to]
      break
    }
  }
  if {$plan eq "" || [llength $pins] != 1} {
    lappend misplaced "$name has no plan entry or [llength $pins] pins"
    continue
  }
  lassign $plan edge from to
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getRoutingLevel]
  if {$edge in {north south}} {
    set along [expr {double([$box xMin] + [$box xMax]) / 2 / [$die dx]}]
  } else {
    set along [expr {double([$box yMin] + [$box yMax]) / 2 / [$die dy]}]
  }
  set found [pin_edge $box]
  if {$found ne $edge || $along < $from - 0.002 || $along > $to + 0.002 || $layer < $lowest || $layer > $highest} {
    lappend misplaced [format "%s on %s at %.3f of the edge on %s, planned %s %.2f to %.2f" \
      $name $found $along [[$box getTechLayer] getName] $edge $from $to]
  }
  incr checked
}
result [expr {![llength $misplaced]}] pins \
  [expr {[llength $misplaced] ? "[join [lrange $misplaced 0 4] {; }]" : "$checked signal pins on their planned edges and layers"}]

# signal wiring stays on the signal layers
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > $highest} {
      incr high_wires
    }
  }
}
result [expr {!$high_wires}] layers "$high_wires signal wire shapes above [lindex $signal_layers 1]"

# scan chains, traced from each scan_in through buffers and lockup latches
proc clock_root {net} {
  if {[dict exists $::clock_roots $net]} {
    return [dict get $::clock_roots $net]
  }
  set start $net
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  set root [expr {$net eq "NULL" ? "none" : [[lindex [$net getBTerms] 0] getName]}]
  dict set ::clock_roots $start $root
  return $root
}
set clock_roots {}

proc plain {inst} {
  string map {\\ {}} [$inst getName]
}

# scan inputs and scan_out ports that a net reaches through buffers,
# inverters and latches, with the latches passed on the way
proc scan_successors {net} {
  set found {}
  set latches {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend latches $inst
        lappend queue [[$inst findITerm Q] getNet]
      }
    }
  }
  list $found $latches
}

# scan chains
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
set lengths {}
set problems {}
set crossings 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set length 0
  set previous ""
  while 1 {
    lassign [scan_successors $net] found latches
    if {[llength $found] != 1} {
      lappend problems "chain $chain splits or stops after $length flops ([llength $found] successors)"
      break
    }
    lassign [lindex $found 0] kind item
    set synchronizer [expr {$previous ne "" && [regexp {(^|[./])stage1_q([\[$]|$)} [$previous getName]]}]
    if {$synchronizer && ($kind eq "port" || [llength $latches])} {
      lappend problems "synchronizer first stage [plain $previous] ends chain $chain or feeds its lockup latch"
    }
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends on $item"
      }
      break
    }
    set domain [clock_root [[$item findITerm CLK] getNet]]
    if {$domain ni {clk reg_clk}} {
      lappend problems "[plain $item] is clocked from $domain"
    }
    if {$previous ne ""} {
      set launch [clock_root [[$previous findITerm CLK] getNet]]
      set lockups [lmap latch $latches {expr {[clock_root [[$latch findITerm CLK] getNet]] eq $launch ? $latch : [continue]}}]
      if {$launch ne $domain} {
        incr crossings
        if {[llength $lockups] != 1 || [llength $latches] != 1} {
          lappend problems "chain $chain crosses from $launch to $domain after [plain $previous] without one lockup latch on $launch"
        }
      }
    }
    if {[dict get $flops [$item getName]]} {
      lappend problems "chain $chain comes back to [plain $item]"
      break
    }
    dict incr flops [$item getName]
    incr length
    set previous $item
    set net [[$item findITerm QN] getNet]
  }
  dict set lengths $chain $length
}
foreach problem [lrange $problems 0 9] {
  result 0 scan $problem
}
set unchained [lmap {name count} $flops {expr {$count == 1 ? [continue] : [string map {\\ {}} $name]}}]
set sizes [lsort -integer [dict values $lengths]]
result [expr {[dict size $lengths] == 16 && ![llength $problems]}] scan \
  "[dict size $lengths] chains from scan_in to scan_out of the same index, [llength $problems] faults"
result [expr {![llength $unchained]}] scan \
  "[dict size $flops] scan flops, [llength $unchained] not in exactly one chain[expr {[llength $unchained] ? ", among them [join [lrange $unchained 0 2] {, }]" : ""}]"
result [expr {[llength $sizes] && [lindex $sizes end] - [lindex $sizes 0] <= 1}] scan \
  "lengths [lindex $sizes 0] to [lindex $sizes end] flops"
puts "NOTE scan: clock crossings checked for a lockup latch $crossings, chain ends and lockup inputs checked against the synchronizer first stages"

puts [expr {$failures ? "check_floorplan: FAIL, $failures items" : "check_floorplan: PASS"}]
exit [expr {$failures ? 1 : 0}]
