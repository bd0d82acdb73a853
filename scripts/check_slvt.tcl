# exit status 1 for an SLVT instance, 2 for a netlist that can't be read
# in full; SLVT cell names end in _SL

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh scripts/check_slvt.tcl NETLIST"
  exit 2
}
set path [lindex $argv 0]
if {[catch {open $path} channel]} {
  puts "check_slvt: can't read $path"
  exit 2
}
set text [read $channel]
close $channel

# comments out, escaped names made plain words
regsub -all {/\*.*?\*/} $text " " text
regsub -all -line {//.*$} $text " " text
regsub -all {\\(\S+)} $text {\1} text

set keywords {module endmodule input output inout wire assign supply0 supply1 tri reg}
set instances 0
set flavours {}
set slvt {}
set unparsed {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  while {[regexp {^endmodule\s*(.*)$} $statement -> statement]} {}
  if {$statement eq ""} continue
  set word [lindex [regexp -inline {^\S+} $statement] 0]
  if {$word in $keywords} continue
  if {![regexp {^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*\)\s*)?(\S+)\s*\((.*)\)$} $statement -> cell name]} {
    lappend unparsed [string range [regsub -all {\s+} $statement " "] 0 100]
    continue
  }
  incr instances
  if {[regexp {_ASAP7_75t_(\w+)$} $cell -> flavour]} {
    dict incr flavours $flavour
  } else {
    dict incr flavours other
  }
  if {[string match *_SL $cell]} {
    lappend slvt "$name ($cell)"
  }
}

if {[llength $unparsed]} {
  puts "check_slvt: [llength $unparsed] statements not understood in $path, the first: [lindex $unparsed 0]"
  exit 2
}
if {!$instances} {
  puts "check_slvt: no instance found in $path"
  exit 2
}
puts "check_slvt: $path has $instances instances, by flavour: $flavours"
foreach item [lrange $slvt 0 19] {
  puts "check_slvt: SLVT instance $item"
}
if {[llength $slvt]} {
  puts "check_slvt: FAIL, [llength $slvt] SLVT instances"
  exit 1
}
puts "check_slvt: PASS, no SLVT instance"
