set package $::env(HANDOFF_PACKAGE)
set top $::env(TOP)
source $::env(KIT_TCL)
set problems 0

proc fail {message} {
  puts "handoff_liberty: FAIL $message"
  incr ::problems
}

# the netlist, linked to the kit's cells
foreach lib [concat $kit_libs(SS) $kit_macro_libs] {
  read_liberty $lib
}
if {[catch {read_verilog $package/$top.v} result] || [catch {link_design $top} result]} {
  puts "handoff_liberty: FAIL the netlist $package/$top.v does not link: $result"
  exit 1
}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
if {![dict size $ports]} {
  puts "handoff_liberty: FAIL $top has no ports"
  exit 1
}

# outputs driven by a tie cell, through buffers, have no arc
set constants {}
foreach port [all_outputs] {
  set net [get_nets -quiet [get_full_name $port]]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match TIE* $master]} {
      lappend constants [get_full_name $port]
      break
    }
    if {![regexp {^(BUF|HB)} $master]} break
    set net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == input"]]
  }
}

# supplies, which the models carry as pins without arcs
set channel [open $package/${top}_physical.v]
set header [read $channel 1000000]
close $channel
set supplies {}
foreach {-> name} [regexp -all -inline -line {^\s*inout\s+(\w+)\s*;} $header] {
  lappend supplies $name
}
if {![llength $supplies]} {
  puts "handoff_liberty: FAIL $package/${top}_physical.v declares no supply"
  exit 1
}

# Scan ports and the mode inputs are held or excluded by the functional
# constraints, so they have no arcs in the models.
set untimed {scan_*}
set signatures {}

foreach corner {SS TT FF} {
  set file $package/${top}_$corner.lib
  sta::redirect_string_begin
  set code [catch {read_liberty $file} result]
  set log [sta::redirect_string_end]
  if {$code} {
    fail "$file cannot be read: $result"
    continue
  }
  set warnings [regexp -all -inline -line {^.*Warning.*$} $log]
  if {[llength $warnings]} {
    fail "[llength $warnings] warnings while reading $file, the first: [lindex $warnings 0]"
  }
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  if {$cell eq ""} {
    fail "$file holds no cell ${top}_$corner/$top"
    continue
  }

  # the same ports with the same directions; bus headers stand beside their bits
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set pins [get_full_name $pin] $pin
  }
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      fail "$corner model has no pin $name"
    } elseif {[get_property [dict get $pins $name] direction] ne $direction} {
      fail "$corner model has $name as [get_property [dict get $pins $name] direction], the netlist as $direction"
    }
  }
  dict for {name pin} $pins {
    if {$name in $supplies} {
      if {[get_property $pin capacitance] != 0} {
        fail "$corner model gives the supply $name a capacitance"
      }
    } elseif {![dict exists $ports $name] && ![llength [lsearch -all -glob [dict keys $ports] "$name\\\[*"]]} {
      fail "$corner model has a pin $name that the netlist lacks"
    }
  }
  foreach clock {clk reg_clk} {
    if {![dict exists $pins $clock] || ![get_property [dict get $pins $clock] is_clock]} {
      fail "$corner model does not mark $clock as a clock"
    }
  }

  # arcs by role, and the ports that should have one
  set roles {}
  set timed {}
  set signature {}
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    dict incr roles $role
    set to [[$arc_set to] name]
    set from [expr {[$arc_set from] eq "NULL" ? "" : [[$arc_set from] name]}]
    dict set timed $to 1
    lappend signature "$from $to $role"
  }
  dict for {name direction} $ports {
    if {$name in {clk reg_clk} || $name in $constants || [string match $untimed $name] || [dict exists $timed $name]} continue
    fail "$corner model has no arc at $name"
  }
  foreach role {setup hold {Reg Clk to Q} {max clock tree path} {min clock tree path}} {
    if {![dict exists $roles $role]} {
      fail "$corner model has no $role arc"
    }
  }
  lappend signatures [lsort $signature]
  puts [format "handoff_liberty: %s, %d pins, %d setup, %d hold and %d clock-to-output arcs" $corner [dict size $pins] \
    [expr {[dict exists $roles setup] ? [dict get $roles setup] : 0}] [expr {[dict exists $roles hold] ? [dict get $roles hold] : 0}] \
    [expr {[dict exists $roles {Reg Clk to Q}] ? [dict get $roles {Reg Clk to Q}] : 0}]]
}

if {[llength [lsort -unique $signatures]] > 1} {
  fail "the corners' models have different arcs"
}
if {$problems} {
  puts "handoff_liberty: FAIL, [expr {$problems == 1 ? "1 problem" : "$problems problems"}]"
  exit 1
}
puts "handoff_liberty: PASS, [dict size $ports] ports of $package/$top.v and the supplies $supplies in every model,\
  constant outputs without arcs: [join [lsort $constants] {, }]"
