# The tree builder balances the free-running registers against the deepest
# gated branch but leaves the other gated branches early, by up to 300 ps.
# Buffers are added at the head of each early branch, above its clock gate
# where there is one, until every register of a clock is within about one
# buffer delay of the latest. A leaf gate then loses only its own subtree
# against its enable, and hold between gated and free registers improves.
# The stage that sources this file sets balance_parasitics to the wire
# model it times with (placement estimate after the tree, global routes at
# global routing) and balance_passes to the number of passes.
set balance_block [ord::get_db_block]
if {![info exists balance_parasitics]} {
  set balance_parasitics placement
}
if {![info exists balance_passes]} {
  set balance_passes 2
}
if {![info exists balance_prefix]} {
  set balance_prefix clock_balance
}

proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend children [list $iterm $output]
    }
  }
  return $children
}

proc clock_sink_iterms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $name] || [string match ICG* $name]} continue
    lappend sinks $iterm
  }
  return $sinks
}

proc clock_sinks {net} {
  lmap iterm [clock_sink_iterms $net] {
    expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
  }
}

# latest clock arrival below each net, and the earliest
proc clock_spread {net} {
  set late -1e30
  set early 1e30
  foreach pin [clock_sinks $net] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq ""} continue
    set late [expr {max($late, $arrival)}]
    set early [expr {min($early, $arrival)}]
  }
  foreach child [clock_children $net] {
    lassign [clock_spread [lindex $child 1]] child_late child_early
    set late [expr {max($late, $child_late)}]
    set early [expr {min($early, $child_early)}]
  }
  set ::balance_latest($net) $late
  return [list $late $early]
}

# The chain stands beside the driver of the load's net, so that the driver's
# net stays short and the chain's last buffer drives the wire to the load
# alone. Chains placed at their loads left one tree buffer driving twelve
# chain heads spread over the die (654 um of guides), whose slews reached
# 591 ps at FF on global-route parasitics (runs/2026-12-23-stacked-gap.rst).
proc clock_delay_chain {iterm count} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    set box [[$driver getInst] getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  set x [expr {max(([$box xMin] + [$box xMax]) / 2, [$box xMin] + 2000)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set i 0} {$i < $count} {incr i} {
    set inst [$iterm getInst]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set name "${::balance_prefix}_$::balance_count"
    # the resizer can reject a location near the core edge; the buffer
    # then goes beside its load
    if {[catch {insert_buffer -buffer_cell $::clock_buffer -load_pins $pin -buffer_name $name \
           -net_name ${name}_clk -location $location}]} {
      insert_buffer -buffer_cell $::clock_buffer -load_pins $pin -buffer_name $name -net_name ${name}_clk
    }
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    [$iterm getNet] setSigType CLOCK
    set iterm [$buffer findITerm A]
    incr ::balance_count
  }
}

# delay added at the head of every branch that ends early, top down
proc clock_balance_net {net target added} {
  set children [clock_children $net]
  foreach iterm [clock_sink_iterms $net] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq ""} continue
    set count [expr {int(floor(($target - $arrival - $added - $::balance_margin) / $::balance_step))}]
    if {$count > 0} {
      clock_delay_chain $iterm $count
    }
  }
  foreach child $children {
    lassign $child iterm output
    set room [expr {$target - $::balance_latest($output) - $added}]
    set count [expr {int(floor(($room - $::balance_margin) / $::balance_step))}]
    if {$count > 0} {
      clock_delay_chain $iterm $count
    } else {
      set count 0
    }
    clock_balance_net $output $target [expr {$added + $count * $::balance_step}]
  }
}

if {![info exists balance_count]} {
  set balance_count 0
}
foreach root $clock_balance_roots {
  for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    estimate_parasitics -$balance_parasitics
    set net [$balance_block findNet $root]
    array unset ::balance_latest
    lassign [clock_spread $net] latest earliest
    set before $balance_count
    clock_balance_net $net $latest 0.0
    puts [format "clock balance: %s pass %d (%s), sinks %.1f to %.1f ps, %d buffers added" \
      $root $pass $balance_parasitics $earliest $latest [expr {$balance_count - $before}]]
  }
}
estimate_parasitics -$balance_parasitics
