source flow/common.tcl

foreach lef [concat [list $kit_tech_lef] $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_timing_views SS
read_verilog $flow_dir/1_synth.v
link_design $::env(TOP)
read_constraints $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]

# a leaf clock gate whose enable synthesis found constant high gates nothing,
# and OpenSTA would pass no edge through it, so its registers go onto its
# clock and the gate and its tie cell are removed
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set enable [[$inst findITerm ENA] getNet]
  set tie ""
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq "" || [llength [$enable getITerms]] != 2} continue
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $clock
    }
  }
  odb::dbInst_destroy $inst
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $gated
  odb::dbNet_destroy $enable
  incr removed
}
puts "floorplan: $removed clock gates with a constant enable removed"

# scan flops go in before sizing, so that area and timing include them;
# SDFH has the D, CLK and QN of DFFHQN, its SE goes to scan_en and its SI
# stays open until the chains are stitched
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_([LR])$} [[$inst getMaster] getName] -> size flavour]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "floorplan: $swapped flops swapped to scan flops"
check_constrained $report_dir/2_floorplan_check_setup.txt 0

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set row_site [$lib findSite $site]
  }
}
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]

# outline and core
# The outline is frozen with the RTL, so the netlist no longer sizes it. The
# margin keeps the edge rails and their vias inside the die, and the core
# must come out as whole double rows and whole sites.
set width $die_width
set height $die_height
set m $core_margin
set core_width [expr {$width - 2 * $m}]
set core_height [expr {$height - 2 * $m}]
set core_sites [expr {$core_width / $site_width}]
set core_rows [expr {$core_height / (2 * $row_height)}]
if {abs($core_sites - round($core_sites)) > 1e-6 || abs($core_rows - round($core_rows)) > 1e-6} {
  error "core $core_width x $core_height um is not a whole number of sites and double rows"
}
set core_top [format %.3f [expr {$height - $m}]]
set core_right [format %.3f [expr {$width - $m}]]
initialize_floorplan -die_area "0 0 $width $height" -core_area "$m $m $core_right $core_top" -site $site
source $kit_platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# kept in the database for the floorplan check
odb::dbDoubleProperty_create $block start_cell_area $cell_area

# macros by hierarchy name
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^$pattern\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# The fakeram pins all lie on the west edge of the master, so R0 faces them
# west and MY east. place_macro puts the pins on tracks, which can lift a
# macro meant to be flush with the north edge past it by a few nm, so such a
# macro goes one track down.
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set over [expr {[[$inst getBBox] yMax] - [[[ord::get_db_block] getCoreArea] yMax]}]
  if {$over > 0} {
    set pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - int(ceil(double($over) / $pitch)) * $pitch}]
    $inst setPlacementStatus LOCKED
  }
  set box [$inst getBBox]
  puts [format "floorplan: %-28s %-16s %s origin %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] $orientation [microns [$box xMin]] [microns [$box yMin]]]
}

set way_nw [find_macro {u_metadata[./]u_way0[./]u_ram}]
set way_ne [find_macro {u_metadata[./]u_way1[./]u_ram}]
set way_sw [find_macro {u_metadata[./]u_way2[./]u_ram}]
set way_se [find_macro {u_metadata[./]u_way3[./]u_ram}]
set bank_west [find_macro {u_predictor[./]u_bank0[./]u_ram}]
set bank_east [find_macro {u_predictor[./]u_bank1[./]u_ram}]
set hold_south [find_macro {u_return[./]u_hold0[./]u_ram}]
set hold_north [find_macro {u_return[./]u_hold1[./]u_ram}]

# metadata ways: 2 x 2 on the vertical centre line, pins into the channel
set way_width [microns [[$way_nw getMaster] getWidth]]
set way_height [microns [[$way_nw getMaster] getHeight]]
set centre_x [expr {$width / 2}]
set centre_y [expr {$height / 2}]
set way_west_x [expr {$centre_x - $way_channel / 2 - $way_width}]
set way_east_x [expr {$centre_x + $way_channel / 2}]
# Stacked macros stand two rows apart. Abutted, the lowest pin of the upper
# macro (rdata[0], on M4 at its south edge) touched the obstruction of the
# one below, and detailed routing kept a metal spacing violation at each of
# the three stacked pairs through all its iterations
# (runs/2026-12-23-routing-and-eco.rst).
set stack_gap [expr {2 * $row_height}]
place_at $way_nw $way_west_x [expr {$centre_y + $stack_gap / 2}] MY
place_at $way_sw $way_west_x [expr {$centre_y - $stack_gap / 2 - $way_height}] MY
place_at $way_ne $way_east_x [expr {$centre_y + $stack_gap / 2}] R0
place_at $way_se $way_east_x [expr {$centre_y - $stack_gap / 2 - $way_height}] R0

# hold buffer, flush with the east edge, pins west
# The pair sits a third of the spare height above the south edge, which
# leaves the larger band north of it for the aligner and output registers.
set hold_width [microns [[$hold_south getMaster] getWidth]]
set hold_height [microns [[$hold_south getMaster] getHeight]]
set hold_x [expr {$core_right - $hold_width}]
set hold_y [expr {$m + ($core_height - 2 * $hold_height) / 3}]
place_at $hold_south $hold_x $hold_y R0
place_at $hold_north $hold_x [expr {$hold_y + $hold_height + $stack_gap}] R0

# predictor banks, flush with the north edge, pins across their channel
# The pair is centred between the west edge and the ways. On a die too
# narrow for rows on both sides of it, it moves flush with the west edge.
set bank_width [microns [[$bank_west getMaster] getWidth]]
set bank_height [microns [[$bank_west getMaster] getHeight]]
set bank_span [expr {2 * $bank_width + $predictor_channel}]
set bank_x [expr {$m + floor(($way_west_x - $m - $bank_span) / 2 / $site_width) * $site_width}]
if {$bank_x - $m < $channel_min} {
  set bank_x $m
}
set bank_y [expr {$core_top - $bank_height}]
place_at $bank_west $bank_x $bank_y MY
place_at $bank_east [expr {$bank_x + $bank_width + $predictor_channel}] $bank_y R0

# figures for the return column and the channels
set ways_east [microns [[$way_se getBBox] xMax]]
set holds_west [microns [[$hold_south getBBox] xMin]]
puts [format "floorplan: ways end at x %.3f, hold macros start at x %.3f, gap %.3f um, return column %.3f um" \
  $ways_east $holds_west [expr {$holds_west - $ways_east}] [expr {$core_right - $ways_east}]]
foreach {name gap} [list \
  "predictor banks to ways" [expr {$way_west_x - [microns [[$bank_east getBBox] xMax]]}] \
  "ways to hold macros" [expr {$holds_west - $ways_east}] \
  "ways to north edge" [expr {$core_top - [microns [[$way_nw getBBox] yMax]]}] \
  "hold macros to south edge" [expr {[microns [[$hold_south getBBox] yMin]] - $m}]] {
  if {$gap < $channel_min} {
    error [format "floorplan: %s is %.3f um, under the %.1f um that rows need" $name $gap $channel_min]
  }
}

# pins by interface, buses in bit order, each on a routing track
proc edge_pins {ports edge from to} {
  global width height pin_layer_horizontal pin_layer_vertical pin_length
  set block [ord::get_db_block]
  if {$edge in {north south}} {
    set layer $pin_layer_vertical
    set size [list 0.024 $pin_length]
    set length $width
  } else {
    set layer $pin_layer_horizontal
    set size [list $pin_length 0.024]
    set length $height
  }
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set origin [microns $origin]
  set step [microns $step]
  set start [expr {$from * $length}]
  set spacing [expr {($to - $from) * $length / [llength $ports]}]
  if {$spacing < $step} {
    error "[llength $ports] pins do not fit on the $edge edge between $from and $to"
  }
  set index 0
  foreach port $ports {
    set along [expr {$start + ($index + 0.5) * $spacing}]
    set along [expr {$origin + round(($along - $origin) / $step) * $step}]
    set inset [expr {$pin_length / 2}]
    switch $edge {
      north {set location [list $along [expr {$height - $inset}]]}
      south {set location [list $along $inset]}
      west {set location [list $inset $along]}
      east {set location [list [expr {$width - $inset}] $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# ports sorted by plan entry, then by bus in port order, then by bit
set unplanned {}
set groups {}
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
  if {![dict exists $buses $bus]} {
    dict set buses $bus [dict size $buses]
  }
  set planned 0
  foreach {key edge from to} $pin_plan {
    if {[string match $key* $name] && ([string index $key end] eq "_" || $key eq $name)} {
      set order [list [lsearch -exact $pin_plan $key] [dict get $buses $bus] [expr {$bit eq "" ? 0 : $bit}]]
      dict lappend groups [list $edge $from $to] [list $order $name]
      set planned 1
      break
    }
  }
  if {!$planned} {
    lappend unplanned $name
  }
}
if {[llength $unplanned]} {
  error "ports without a place in the pin plan: $unplanned"
}
dict for {span members} $groups {
  set sorted [lsort -integer -index {0 0} [lsort -integer -index {0 1} [lsort -integer -index {0 2} $members]]]
  edge_pins [lmap member $sorted {lindex $member 1}] {*}$span
}

# taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# first free sites of the row at a point, going east
proc free_location {x y width} {
  set block [ord::get_db_block]
  set site_width [$::row_site getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} break
    set row ""
  }
  if {$row eq ""} {
    error "no row at [microns $x] [microns $y]"
  }
  set y [[$row getBBox] yMin]
  set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site_width) * $site_width}]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $y + 1 && [$box yMax] > $y + 1} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {[[$row getBBox] xMin] + int(ceil(double($right - [[$row getBBox] xMin]) / $site_width)) * $site_width}]
        set moved 1
      }
    }
  }
  return [list $x $y [$row getOrient]]
}

proc place_near {inst x y} {
  lassign [free_location $x $y [[$inst getMaster] getWidth]] x y orientation
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# root clock gates and their enable flops, in the channel at the clock root
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_gate_\w+[./]u_icg$} [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 5} {
  error "expected five root clock gates, found [llength $gates]"
}
set row_dbu [dbu $row_height]
set gate_y [expr {[dbu $centre_y] - 2 * $row_dbu}]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  place_near $gate [dbu $centre_x] $gate_y

  # the enable flop, and the inverter after its QN if there is one
  set net [[$gate findITerm ENA] getNet]
  set right [[$gate getBBox] xMax]
  foreach step {1 2} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    place_near $driver $right $gate_y
    set right [[$driver getBBox] xMax]
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]] || [llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  set box [$gate getBBox]
  puts [format "floorplan: clock gate %-22s at %8.3f %8.3f" [$gate getName] [microns [$box xMin]] [microns [$box yMin]]]
  incr gate_y $row_dbu
}
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
puts [format "floorplan: clock root, clk pin at %.3f %.3f, root gates at x %.3f around y %.3f" \
  [microns [$pin_box xCenter]] [microns [$pin_box yCenter]] $centre_x $centre_y]

# soft blockages at the channel mouths keep the placer from packing them
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
}
set ways_north [microns [[$way_nw getBBox] yMax]]
set ways_south [microns [[$way_sw getBBox] yMin]]
set channel_west [microns [[$way_nw getBBox] xMax]]
set channel_east [microns [[$way_ne getBBox] xMin]]
soft_blockage $channel_west $ways_north $channel_east [expr {$ways_north + $mouth_depth}]
soft_blockage $channel_west [expr {$ways_south - $mouth_depth}] $channel_east $ways_south
soft_blockage [microns [[$bank_west getBBox] xMax]] [expr {$bank_y - $mouth_depth}] \
  [microns [[$bank_east getBBox] xMin]] $bank_y

# North of the upper west way, where the nets from the read table turn into
# the channel's north mouth, the read table's comparators packed to about 65%
# under the M5 strap pair 3 um west of the channel, and detailed routing left
# its last violations among that pair's via stacks (x 120.2 to 121.3 um),
# short M1 and M3 gaps among them (runs/2026-12-25-part-slot-and-wide-channel.rst).
# A soft blockage 9.5 um wide over that funnel cost timing at placement and
# slowed detailed routing (runs/2026-12-26-short-gaps-and-funnel.rst), so the
# blockage covers only the strap pair and the violations' span beside it:
# from strap_clear_west to strap_clear_east um west of the channel's west
# edge, and from the top of the mouth's own blockage to strap_clear_north um
# north of the ways.
set strap_clear_west 4.0
set strap_clear_east 1.2
set strap_clear_north 18.0
set strap_clear [list [expr {$channel_west - $strap_clear_west}] [expr {$ways_north + $mouth_depth}] \
  [expr {$channel_west - $strap_clear_east}] [expr {$ways_north + $strap_clear_north}]]
soft_blockage {*}$strap_clear
puts [format "floorplan: soft blockage under the strap pair at the north mouth, %.3f %.3f to %.3f %.3f" {*}$strap_clear]

write_db $flow_dir/2_floorplan.odb
