# Port registers on launch branches, clocked later again in the ECO rounds.
#
# A port register that advance_launch_clocks (flow/launch_skew.tcl) moved to a launch buffer can
# come out of the routing further from its clock's mean than the clocks
# check allows registers on port paths (5% of the period, 62.5 ps): the
# buffer stands beside its tap's driver, and its branch to the register is
# one long wire. On the routed database of
# runs/2026-12-25-part-slot-and-wide-channel.rst nt_valid's register, 113 um
# from its launch buffer, was clocked 66.6 ps before the port registers'
# mean in sign-off, and at SS on the flow's extraction 72.6 ps before the
# mean of all registers of its clock. Such a register gets a clock buffer of
# its own beside it, which clocks it later: 14.4 ps later for nt_valid's, in
# a scratch session on that database.
#
# A register qualifies when it lies more than clock_leaf_group um from its
# launch buffer, has a path from an input port or to an output port, and is
# clocked more than port_clock_early ps before the mean arrival of its
# clock's registers at SS on the parasitics in force. The mean is over all
# of the clock's registers, not only those on port paths as in the check.
proc port_register {inst} {
  set cell [get_cells [$inst getName]]
  if {[llength [find_timing_paths -from $cell -to [all_outputs] -path_delay max -unconstrained]]} {
    return 1
  }
  set data [get_pins -quiet "[$inst getName]/D"]
  return [expr {[llength $data] && [llength [find_timing_paths -from [all_inputs] -to $data -path_delay max -unconstrained]]}]
}

proc relieve_port_launches {} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::clock_leaf_group]
  set means [dict create]
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals]} {
      dict set means [get_name $clock] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
  }
  set count 0
  foreach net [$block getNets] {
    if {![regexp {^launch_clock_\d+_clk\d*$} [$net getName]]} continue
    lassign [iterm_point [$net getFirstOutput]] dx dy
    foreach iterm [clock_sink_pins $net] {
      lassign [iterm_point $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) <= $reach} continue
      set inst [$iterm getInst]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1 || ![dict exists $means [get_name $clocks]]} continue
      set early [expr {[dict get $means [get_name $clocks]] - [get_property $pin arrival_max_rise]}]
      if {$early <= $::port_clock_early || ![port_register $inst]} continue
      set name relief_clock_$count
      insert_buffer -buffer_cell $::clock_buffer -load_pins $pin -buffer_name $name -net_name ${name}_clk \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      [$iterm getNet] setSigType CLOCK
      puts [format "launch skew: %s, %.1f ps before its clock's mean and %.1f um from %s, clocked from %s beside it" \
              [$inst getName] $early [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]] [$net getName] $name]
      incr count
    }
  }
  return $count
}
