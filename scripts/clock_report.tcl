source flow/common.tcl
source flow/config_backend.tcl

# one corner a session, so that no latency mixes two corners
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set database $::env(CLOCK_ODB)
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : $::env(SDC_FUNC)}]
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) \
  : "$report_dir/clock_[file rootname [file tail $database]]_$corner.txt"}]

read_timing_views $corner
read_db $database
set block [ord::get_db_block]

# extracted wires once routed, estimates before
source $kit_platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source flow/wire_rc.tcl
set_wire_estimates
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "read from $::env(CLOCK_SPEF)"
} elseif {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
set ::clock_tree_built 1
read_constraints $sdc

# skew between launch and capture of timed paths
# report_clock_skew -clocks fails in this OpenSTA (an unset variable), so
# every clock is reported at once and the text is split at each clock.
set skews {}
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 1
  set text [sta::redirect_string_end]
  foreach section [lrange [split [string map [list "\nClock " \x01] "\n$text"] \x01] 1 end] {
    if {[regexp "^(\\S+)\n.*?(-?\[0-9.\]+) $check skew" $section -> name skew]} {
      dict set skews $check $name $skew
    }
  }
}

set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
set lines [list "clock report of $database at $corner, wires $parasitics" ""]
set problems {}
set placed_macros {}

foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend lines "clock $name, period [format %.1f [get_property $clock period]] ps"

  # insertion delay, the late arrival of the rising edge at each sink
  set insertions {}
  set macro_lines {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set inst [get_name [get_cells -of_objects $pin]]
    if {$inst in $macros} {
      lappend macro_lines [format "    %-32s %7.1f ps" [get_full_name $pin] $arrival]
      lappend placed_macros $inst
    } else {
      lappend insertions $arrival
    }
  }
  set count [llength $insertions]
  if {$count} {
    set low [tcl::mathfunc::min {*}$insertions]
    set high [tcl::mathfunc::max {*}$insertions]
    set mean [expr {[tcl::mathop::+ {*}$insertions] / $count}]
    lappend lines [format "  registers: %d sinks, insertion min %.1f, max %.1f, mean %.1f ps, spread %.1f ps" \
      $count $low $high $mean [expr {$high - $low}]]
  } else {
    lappend problems "clock $name has no sinks"
  }

  foreach check {setup hold} {
    if {[dict exists $skews $check $name]} {
      lappend lines "  $check skew: [dict get $skews $check $name] ps"
    }
  }

  lappend lines "  SRAM clock pins: [llength $macro_lines]" {*}$macro_lines ""
}

foreach inst $macros {
  if {$inst ni $placed_macros} {
    lappend problems "SRAM $inst has no clock at its clock pin"
  }
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# every clock needs each section, and a missing one is a failure
set channel [open $report]
set text [read $channel]
close $channel
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![regexp "(?n)^clock $name,.*\n((?:  .*\n)*)" $text -> body]} {
    lappend problems "no section for clock $name in $report"
    continue
  }
  foreach section {registers "setup skew" "hold skew" "SRAM clock pins"} {
    if {![regexp "(?n)^  $section: " $body]} {
      lappend problems "clock $name has no '$section' line in $report"
    }
  }
}
if {[llength $problems]} {
  error "clock report failed:\n[join $problems \n]"
}
puts "clock_report: [llength [all_clocks]] clocks and [llength $macros] SRAM clock pins reported in $report"
