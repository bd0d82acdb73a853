# Earlier clocks for the registers that launch many setup misses (useful
# skew). On the tree stage's database of runs/2026-12-23-stacked-gap.rst,
# 390 of the 535 endpoints within 20 ps of a setup miss at SS were launched
# by one register, ret_entry[4] (the entry index of a returning read, which
# the read table decodes for each of its 64 entries), clocked at 476.5 ps
# behind a split clock gate and two balancing buffers, while the read
# table's registers that capture its paths are clocked at about 434 ps.
#
# A register qualifies when it launches at least launch_min_endpoints
# violating endpoints and its own data inputs have setup slack to spare. Its
# clock pin is moved to a new clock buffer fed from a net further up its
# branch of the tree, so that it is clocked up to launch_max_advance ps
# earlier. The walk up the branch passes buffers only, never a clock gate,
# so no register leaves its gate. A register is never clocked earlier than
# launch_window ps before the mean arrival of the clock's registers, since
# the clocks check holds registers on port paths near that mean (on this
# kit within 5% of the period or 30 ps, as its help gives it; the flow takes
# the tighter reading).
#
# Figures are in the SDC's units (ps), at the slow corner, on the
# parasitics in force when it is called.
proc advance_launch_clocks {} {
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]

  # the mean arrival at the registers of each clock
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

  # violating endpoints by the register that launches them
  set launches [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    set inst [get_name [get_cells -of_objects $start]]
    dict lappend launches $inst [get_property $path slack]
  }

  set moves [dict create]
  set planned 0
  dict for {name slacks} $launches {
    if {[llength $slacks] < $::launch_min_endpoints} continue
    set worst_out [tcl::mathfunc::min {*}$slacks]
    # OpenSTA's name, in which the database's escapes are dropped
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} {
      puts "launch skew: $name has no pin CLK, left"
      continue
    }
    # the worst setup slack at its own inputs, the clock pin aside
    set worst_in 1e9
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || $iterm eq $clock_iterm || [$iterm getNet] eq "NULL"} continue
      set slack [get_property [get_pins "$name/[[$iterm getMTerm] getName]"] slack_max]
      if {$slack ne "" && $slack < $worst_in} {
        set worst_in $slack
      }
    }
    set clock_pin [get_pins "$name/[[$clock_iterm getMTerm] getName]"]
    set arrival [get_property $clock_pin arrival_max_rise]
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1} {
      puts "launch skew: $name is clocked by [llength $clocks] clocks, left"
      continue
    }
    set floor [expr {[dict get $means [get_name $clocks]] - $::launch_window}]
    set advance [tcl::mathfunc::min $::launch_max_advance [expr {-$worst_out + $::launch_margin}] \
                   [expr {$worst_in - $::launch_margin}] [expr {$arrival - $floor}]]
    if {$advance < $::launch_least_advance} {
      puts [format "launch skew: %-40s %4d misses, worst %6.1f ps, inputs' slack %6.1f ps, clock %.1f ps: no room" \
              $name [llength $slacks] $worst_out $worst_in $arrival]
      continue
    }

    # up the branch, through buffers only: the furthest-down net whose own
    # arrival, with a new buffer's delay, comes at least that much earlier
    set net [$clock_iterm getNet]
    set tap NULL
    set tap_arrival 0
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set driver_inst [$driver getInst]
      set master [[$driver_inst getMaster] getName]
      if {![string match BUF* $master]} break
      set input [$driver_inst findITerm A]
      set net [$input getNet]
      set input_arrival [get_property [get_pins "[$driver_inst getName]/A"] arrival_max_rise]
      if {$input_arrival + $::launch_buffer_delay <= $arrival - $advance} {
        set tap $net
        set tap_arrival $input_arrival
        break
      }
    }
    if {$tap eq "NULL"} {
      puts [format "launch skew: %-40s %4d misses, worst %6.1f ps: no net up its branch %.1f ps earlier before a clock gate" \
              $name [llength $slacks] $worst_out $advance]
      continue
    }
    dict lappend moves [list [[$clock_iterm getNet] getName] [$tap getName]] [list $name CLK]
    puts [format "launch skew: %-40s %4d misses, worst %6.1f ps, inputs' slack %6.1f ps, clock %.1f ps, to be fed from %s (%.1f ps)" \
            $name [llength $slacks] $worst_out $worst_in $arrival [$tap getName] $tap_arrival]
    incr planned
  }

  # one new buffer for the registers of a leaf that share a tap
  set count 0
  dict for {key registers} $moves {
    lassign $key leaf tap_name
    set pins {}
    foreach register $registers {
      lappend pins "[lindex $register 0]/[lindex $register 1]"
    }
    set n [llength $registers]
    # beside the driver of the tap net, so that the tap net gains one input
    # pin and no long branch: placed among its registers, the buffer's
    # branch slowed the chain and clocked the leaf's other registers 11 ps
    # later in a trial on the tree stage's database
    set tap_driver [[[$block findNet $tap_name] getFirstOutput] getInst]
    set box [$tap_driver getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name launch_clock_$count
    insert_buffer -buffer_cell $::clock_buffer -load_pins [get_pins $pins] \
      -buffer_name $name -net_name ${name}_clk -location [list $x $y]
    set first [lindex $registers 0]
    set net [[[sta::sta_to_db_inst [get_cells [lindex $first 0]]] findITerm [lindex $first 1]] getNet]
    set buffer [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      error "launch skew: [lindex $first 0] is not driven by a buffer after insert_buffer"
    }
    $net setSigType CLOCK
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [$block findNet $tap_name]
    puts [format "launch skew: %s at %.3f %.3f drives %d registers of %s, fed from %s" \
            [$buffer getName] $x $y $n $leaf $tap_name]
    incr count
  }
  return [list $planned $count]
}
