# Clock nets whose sinks see a slew over the limit, mended before global
# routing. The registers below the split copies of a leaf clock gate lie
# wherever their data puts them, so that some leaves of the tree span most of
# the die's height with a dozen flops, and a clone of a gate (ICGx1) drives
# its registers with no buffer (runs/2026-12-23-stacked-gap.rst). Each such
# net keeps the sinks near its driver; the others are grouped by place, and
# each group gets a clock buffer of its own at its centre. A clock gate that
# drives a slow net is sized up to ICGx3 first.
# clock_leaf_slew is the limit in ps at the slowest corner loaded (SS in the
# flow), clock_leaf_group the
# largest distance in um from a group's first sink to its others.
proc clock_sink_pins {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mend_clock_leaves {} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::clock_leaf_group]
  # nets with a slow clock pin at a register or an SRAM
  set slow {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      if {[get_property $pin slew_max] > $::clock_leaf_slew} {
        set net [get_full_name [get_nets -of_objects $pin]]
        dict set slow $net 1
      }
    }
  }
  set gates 0
  set buffers 0
  foreach name [dict keys $slow] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "clock leaves: net $name is not in the database"
    }
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^ICGx(1|2)_(ASAP7_75t_[LR])$} $master -> size flavour]} {
      $driver swapMaster [[ord::get_db] findMaster ICGx3_$flavour]
      incr gates
    }
    # sinks near the driver stay; the rest are grouped around their first
    lassign [iterm_point [$net getFirstOutput]] dx dy
    set far {}
    foreach iterm [clock_sink_pins $net] {
      lassign [iterm_point $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far [list $x $y $iterm]
      }
    }
    set far [lsort -integer -index 1 [lsort -integer -index 0 $far]]
    while {[llength $far]} {
      lassign [lindex $far 0] sx sy
      set group {}
      set rest {}
      foreach item $far {
        lassign $item x y
        if {abs($x - $sx) + abs($y - $sy) <= $reach} {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      set far $rest
      set cx [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set pins [lmap item $group {
        set iterm [lindex $item 2]
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      insert_buffer -buffer_cell $::clock_buffer -load_pins $pins \
        -buffer_name clock_leaf_$buffers -net_name clock_leaf_${buffers}_clk \
        -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
      set iterm [lindex $group 0 2]
      [$iterm getNet] setSigType CLOCK
      incr buffers
    }
  }
  puts "clock leaves: [dict size $slow] nets with a clock pin over $::clock_leaf_slew ps, $gates clock gates sized up, $buffers buffers added"
  return [list [dict size $slow] $gates $buffers]
}
