# A copy of the netlist in which the first synchronizer first stage of the
# chain list takes its scan bit through D, with SE tied low and D on the net
# of its SI pin. The chain still shifts exactly, so only a shift that makes
# the D pins unknown tells this flop apart from a correct one.

lassign $argv netlist chains copy

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# first synchronizer first stage of the chains
set chain -1
set target ""
foreach line [split [read_file $chains] \n] {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {[regexp {^flop (\S+) } $line -> name] && [regexp {(^|[./])stage1_q([\[$]|$)} $name]} {
    set target $name
    break
  }
}
if {$target eq ""} {
  error "no synchronizer first stage (stage1_q) in $chains"
}

# its instance, one statement
set text [read_file $netlist]
set start [string first "\\$target " $text]
if {$start < 0} {
  set start [string first " $target (" $text]
}
if {$start < 0} {
  error "no instance $target in the netlist"
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if {![regexp {\.SI\(([^()]*)\)} $instance -> scan_net]} {
  error "$target has no SI connection"
}

# D from the scan net, the scan input switched off
if {[regsub {\.D\([^()]*\)} $instance ".D($scan_net)" instance] != 1 || [regsub {\.SE\([^()]*\)} $instance ".SE(1'b0)" instance] != 1} {
  error "$target has no single D and SE connection"
}
set text [string replace $text $start $end $instance]
puts "scan_capture: $target in chain $chain takes its scan bit through D"

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
