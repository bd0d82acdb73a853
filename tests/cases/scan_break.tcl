# A copy of the netlist with two faults: the scan inputs of flop 100 and
# flop 200 of the first two chains without a lockup latch swapped, and every
# lockup latch bypassed, which only skew between the clocks shows.

lassign $argv netlist chains copy

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# flops by chain and position
set chain -1
set plain {}
set latched {}
foreach line [split [read_file $chains] \n] {
  if {[regexp {^chain (\d+) .* lockups (\d+) } $line -> chain lockups]} {
    set position 0
    if {$lockups} {
      lappend latched $chain
    } else {
      lappend plain $chain
    }
  } elseif {[regexp {^flop (\S+) } $line -> name]} {
    set flop($chain,$position) $name
    incr position
  }
}
if {[llength $plain] < 2 || [llength $latched] != 1} {
  error "expected two chains without lockup latches and one with them in $chains"
}
lassign $plain chain_a chain_b
foreach key [list $chain_a,100 $chain_b,200] {
  if {![info exists flop($key)]} {
    error "no flop $key in $chains"
  }
}

set text [read_file $netlist]

# span of the net on the SI pin of an instance
proc scan_input_span {text name} {
  set start [string first "\\$name " $text]
  if {$start < 0} {
    set start [string first " $name (" $text]
  }
  if {$start < 0} {
    error "no instance $name in the netlist"
  }
  set end [string first ";" $text $start]
  set pin [string first ".SI(" $text $start]
  if {$pin < 0 || $pin > $end} {
    error "$name has no SI connection"
  }
  set first [expr {$pin + 4}]
  set last [expr {[string first ")" $text $first] - 1}]
  list $first $last
}

# swap, the later span first so the earlier one keeps its place
lassign [scan_input_span $text $flop($chain_a,100)] first_a last_a
lassign [scan_input_span $text $flop($chain_b,200)] first_b last_b
set net_a [string range $text $first_a $last_a]
set net_b [string range $text $first_b $last_b]
foreach span [lsort -integer -decreasing -index 0 [list [list $first_a $last_a $net_b] [list $first_b $last_b $net_a]]] {
  lassign $span first last net
  set text [string replace $text $first $last $net]
}
puts "scan_break: SI of $flop($chain_a,100) and $flop($chain_b,200) swapped"
puts "scan_break: chains $chain_a and $chain_b swapped, lockup latches in chain [lindex $latched 0]"

# lockup latches bypassed
set latches [regexp -all -inline {DLLx\d_ASAP7_75t_[LR]\s+(\S+)\s*\(([^;]*)\);} $text]
if {![llength $latches]} {
  error "no lockup latch in the netlist"
}
foreach {-> latch pins} $latches {
  regexp {\.D\(([^)]*)\)} $pins -> data
  regexp {\.Q\(([^)]*)\)} $pins -> output
  set target ".SI($output)"
  set count 0
  set index -1
  while {[set index [string first $target $text [expr {$index + 1}]]] >= 0} {
    incr count
  }
  if {$count != 1} {
    error "the output of $latch reaches $count scan inputs, expected one"
  }
  set text [string map [list $target ".SI($data)"] $text]
  puts "scan_break: lockup latch $latch bypassed"
}

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
