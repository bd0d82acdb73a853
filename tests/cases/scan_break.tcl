# A copy of the netlist with two faults: the scan inputs of flop 100 of
# chain 0 and flop 200 of chain 1 swapped, and every lockup latch bypassed,
# which only skew between the clocks shows.

lassign $argv netlist chains copy

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# flops by chain and position
set chain -1
foreach line [split [read_file $chains] \n] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    set position 0
  } elseif {[regexp {^flop (\S+) } $line -> name]} {
    set flop($chain,$position) $name
    incr position
  }
}
foreach key {0,100 1,200} {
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
lassign [scan_input_span $text $flop(0,100)] first_a last_a
lassign [scan_input_span $text $flop(1,200)] first_b last_b
set net_a [string range $text $first_a $last_a]
set net_b [string range $text $first_b $last_b]
foreach span [lsort -integer -decreasing -index 0 [list [list $first_a $last_a $net_b] [list $first_b $last_b $net_a]]] {
  lassign $span first last net
  set text [string replace $text $first $last $net]
}
puts "scan_break: SI of $flop(0,100) and $flop(1,200) swapped"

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
