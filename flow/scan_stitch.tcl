set block [ord::get_db_block]
set chain_count 16
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster [lindex $buffer_cell 0]]

# clock port behind a clock pin, through clock gates and buffers
proc scan_clock_root {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  if {$net eq "NULL"} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc scan_first_stage {inst} {
  regexp {(^|[./])stage1_q([\[$]|$)} [$inst getName]
}

# scan flops by clock domain
set core_flops {}
set register_flops {}
set first_stages 0
set roots {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock]} {
    dict set roots $clock [scan_clock_root $clock]
  }
  set root [dict get $roots $clock]
  lassign [$inst getLocation] x y
  switch $root {
    clk {lappend core_flops [list $x $y $inst $clock]}
    reg_clk {lappend register_flops [list $x $y $inst $clock]}
    default {error "scan: the clock of [$inst getName] leads to no clock port"}
  }
  if {[$inst findITerm SI] eq "NULL" || [[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan: [$inst getName] has no open scan input, so the design is stitched already"
  }
  incr first_stages [scan_first_stage $inst]
}
if {!$first_stages} {
  error "scan: no synchronizer first stage (stage1_q) found by name"
}
set total [expr {[llength $core_flops] + [llength $register_flops]}]
puts "scan: $total scan flops, [llength $register_flops] on reg_clk, $first_stages synchronizer first stages"

# chain sizes, balanced to one flop
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# The chains are horizontal bands of equal flop count, south to north. The
# reg_clk flops go together into the band that holds their median height.
set core_flops [lsort -integer -index 1 $core_flops]
set host -1
if {[llength $register_flops]} {
  set median [lindex [lsort -integer -index 1 $register_flops] [expr {[llength $register_flops] / 2}] 1]
  set below [llength [lmap flop $core_flops {expr {[lindex $flop 1] < $median ? 1 : [continue]}}]]
  set host 0
  set end [lindex $sizes 0]
  while {$below >= $end && $host < $chain_count - 1} {
    incr host
    incr end [lindex $sizes $host]
  }
  if {[llength $register_flops] >= [lindex $sizes $host]} {
    error "scan: [llength $register_flops] reg_clk flops do not fit one chain of [lindex $sizes $host]"
  }
  lset sizes $host [expr {[lindex $sizes $host] - [llength $register_flops]}]
}

# index of the flop nearest a point
proc scan_nearest {flops x y} {
  set best 0
  set best_distance -1
  set index 0
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# nearest neighbour walk from a point
proc scan_nearest_order {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best [scan_nearest $flops $x $y]
    lassign [lindex $flops $best] x y
    lappend order [lindex $flops $best]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Move the last flop that is not a synchronizer first stage to the end of
# the segment. A first stage must feed nothing but its next flop, so it never
# drives a scan port or a lockup latch.
proc scan_end_clear {flops} {
  set index [expr {[llength $flops] - 1}]
  while {$index >= 0 && [scan_first_stage [lindex $flops $index 2]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan: a chain segment holds only synchronizer first stages"
  }
  set last [lindex $flops $index]
  return [concat [lreplace $flops $index $index] [list $last]]
}

# Flops on one clock net are kept together, because a hop between two
# branches of the tree fails hold in shift wherever their clocks part by
# more than the hop's own delay. Stitched again after the tree, the nets are
# its leaf nets. A band is
# walked from its west end net by net, each time to the net of the nearest
# flop left.
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $core_flops $start [expr {$start + [lindex $sizes $chain] - 1}]]
  incr start [lindex $sizes $chain]
  set groups {}
  foreach flop $band {
    dict lappend groups [lindex $flop 3] $flop
  }
  lassign [lindex [lsort -integer -index 0 $band] 0] x y
  set order {}
  while {[dict size $groups]} {
    set left [concat {*}[dict values $groups]]
    set clock [lindex $left [scan_nearest $left $x $y] 3]
    lappend order {*}[scan_nearest_order [dict get $groups $clock] $x $y]
    dict unset groups $clock
    lassign [lindex $order end] x y
  }
  set order [scan_end_clear $order]

  # The reg_clk flops follow the first clk flop, with a lockup latch on each
  # side. A scan input on a reg_clk flop would make scan_in, which is timed
  # on clk in func, a crossing that its false path leaves unbounded.
  if {$chain == $host} {
    set index 0
    while {[scan_first_stage [lindex $order $index 2]]} {
      incr index
    }
    set lead [lindex $order $index]
    set order [lreplace $order $index $index]
    set group [scan_end_clear [scan_nearest_order $register_flops {*}[lrange $lead 0 1]]]
    set order [concat [list $lead lockup] $group [list lockup] $order]
  }
  lappend chains $order
}

# driver of a net, or NULL
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_place_at {inst flop} {
  lassign [$flop getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# hookup, scan_in[i] through the chain to scan_out[i]
set hop_limit [dbu 20]
set record [open $scan_chain_file w]
puts $record "# flop NAME CLOCK POLARITY, where polarity 1 means that the flop holds the inverse of the bit shifted in"
set chain 0
foreach order $chains {

  # a buffer at the scan_in port drives the chain
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  } elseif {[llength $loads]} {
    error "scan: scan_in\[$chain\] already has loads"
  } else {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_buffer_${chain}_y"]
    [$buffer findITerm Y] connect $net
    set pin [$port getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
  }

  set lines {}
  set position 0
  set lockups 0
  set domains {}
  set previous ""
  set shared 0
  set changes 0
  set hop_buffers 0
  set index 0
  foreach entry $order {
    incr index
    if {$entry eq "lockup"} {

      # Negative-level latch on the clock of the flop before it: it holds
      # that flop's bit through the high phase, so the flop after it, on the
      # other clock, still takes the old bit when its own edge comes late.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      set output [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $output
      scan_place_at $latch [lindex $order $index 2]
      lappend lines "lockup [$latch getName] $domain"
      set net $output
      set shared 0
      incr lockups
      continue
    }
    set flop [lindex $entry 2]

    # A hop of more than 20 um from a flop with functional loads starts at a
    # buffer beside that flop. The grouping leaves hops of up to 190 um, whose
    # wire on the functional net costs up to 80 ps of setup at SS.
    if {$shared} {
      lassign [$previous getLocation] x y
      lassign [$flop getLocation] next_x next_y
      if {abs($next_x - $x) + abs($next_y - $y) > $hop_limit} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_hop_${chain}_$position"]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_hop_${chain}_${position}_y"]
        [$buffer findITerm Y] connect $net
        scan_place_at $buffer $previous
        incr hop_buffers
      }
    }
    [$flop findITerm SI] connect $net
    if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [lindex $entry 3]} {
      incr changes
    }
    set domain [expr {[lsearch -exact -index 2 $register_flops $flop] >= 0 ? "reg_clk" : "clk"}]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    lappend lines "flop [string map {\\ {}} [$flop getName]] $domain [expr {$position % 2}]"
    set net [[$flop findITerm QN] getNet]
    set shared [expr {$net ne "NULL"}]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${chain}_$position"]
      [$flop findITerm QN] connect $net
    }
    set previous $flop
    incr position
  }

  # A buffer by the last flop drives the wire to the port, so the functional
  # net of that flop does not carry it. It replaces the tie of the RTL.
  set tail [odb::dbInst_create $block $buffer_master "scan_out_driver_$chain"]
  [$tail findITerm A] connect $net
  scan_place_at $tail $previous
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [scan_driver $port_net]
  set port_buffer ""
  set target $port_net
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set port_buffer [$driver getInst]
    set target [[$port_buffer findITerm A] getNet]
  }
  set tie [scan_driver $target]
  set shared [expr {[llength [$target getITerms]] > ($port_buffer eq "" ? 1 : 2)}]
  if {$tie ne "NULL" && ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
    error "scan: scan_out\[$chain\] is driven by [[$tie getInst] getName], not by a tie cell"
  }
  if {$tie ne "NULL" && $shared} {
    if {$port_buffer eq ""} {
      error "scan: scan_out\[$chain\] shares its tie cell with other loads"
    }
    set target [odb::dbNet_create $block "scan_out_tail_$chain"]
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $target
  } elseif {$tie ne "NULL"} {
    odb::dbInst_destroy [$tie getInst]
  }
  [$tail findITerm Y] connect $target

  puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $position lockups $lockups inverted [expr {$position % 2}] domains [join $domains ,]"
  puts $record [join $lines \n]
  puts [format "scan: chain %2d, %4d flops, domains %-11s lockups %d, clock net changes %3d, hop buffers %2d, ends on %s" \
    $chain $position [join $domains ,] $lockups $changes $hop_buffers [string map {\\ {}} [[lindex $order end 2] getName]]]
  incr chain
}
close $record

# The scan ports lie together in the south-west, so the chains of the other
# bands reach them over long wires, which get repeaters here.
estimate_parasitics -placement
repair_design
