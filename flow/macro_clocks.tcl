# A clock buffer of its own for each SRAM clock pin. The tree stage hangs
# each SRAM's clock pin (25 fF in the macros' Liberty views, as much as about
# fifty flops) on a leaf net of its register tree, so that the four metadata
# ways shared one leaf and the two predictor banks another, and the slews of
# those leaves' registers went over the clocks check's 60 ps at TT. Each
# pin now gets a buffer beside it, outside the halo, fed by the net that
# feeds the leaf's own buffer, so that the SRAM is clocked about when that
# leaf's registers are and the leaf keeps only its registers. Where the
# leaf is driven by a clock gate rather than a buffer, the new buffer hangs
# on the leaf itself.
proc buffer_macro_clocks {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set leaf [$iterm getNet]
    if {$leaf eq "NULL"} {
      error "macro clocks: [$inst getName] has no clock net"
    }
    set driver [[$leaf getFirstOutput] getInst]
    set feed NULL
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set feed [[$driver findITerm A] getNet]
    }
    # beside the pin, just outside the halo, on the side that the pin faces
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      set x [expr {[microns [$box xMin]] - $::macro_halo - 1.0}]
    } else {
      set x [expr {[microns [$box xMax]] + $::macro_halo + 1.0}]
    }
    set name macro_clock_$count
    insert_buffer -buffer_cell $::clock_buffer -load_pins [get_pins [$inst getName]/clk] \
      -buffer_name $name -net_name ${name}_clk -location [list $x $y]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      error "macro clocks: [$inst getName] is not driven by a buffer after insert_buffer"
    }
    [$iterm getNet] setSigType CLOCK
    if {$feed ne "NULL"} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $feed
      set source "[$feed getName], beside the leaf's buffer [$driver getName]"
    } else {
      set source "[$leaf getName], driven by [$driver getName]"
    }
    puts [format "macro clocks: %-28s by %s at %.3f %.3f, fed from %s" [$inst getName] [$buffer getName] $x $y $source]
    incr count
  }
  return $count
}
