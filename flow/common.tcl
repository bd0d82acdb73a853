source $::env(KIT_TCL)
source $kit_platform/liberty_suppressions.tcl
source flow/config.tcl

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# SS Liberty first, so that the constraints are read in its ps and fF
proc read_timing_views {corner} {
  foreach lib [concat $::kit_libs($corner) $::kit_macro_libs] {
    read_liberty $lib
  }
}

# SS for setup and FF for hold, from the clock tree on; the SRAMs have one
# view for both
proc read_corner_views {} {
  define_corners slow fast
  foreach lib [concat $::kit_libs(SS) $::kit_macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::kit_libs(FF) $::kit_macro_libs] {
    read_liberty -corner fast $lib
  }
}

# any warning while the constraints are read (a name that matches nothing,
# an unknown option) stops the stage, because the tools would only log it
proc read_constraints {sdc} {
  utl::teeStringBegin
  set code [catch {read_sdc $sdc} result]
  set log [utl::teeStringEnd]
  if {$code} {
    error "reading $sdc failed: $result"
  }
  set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings while reading $sdc:\n[join $warnings \n]"
  }
}

# unconstrained endpoints, unclocked registers and loops stop the stage;
# until the chains are stitched every scan input is open and unconstrained,
# and once they are, the first scan input of each chain is reached only
# from scan_in, which the functional constraints exclude, so those endpoints
# are counted apart, through any buffers, and only then
proc check_constrained {report stitched} {
  set block [ord::get_db_block]
  set excused_inputs 0
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr excused_inputs
    }
  }
  if {$stitched} {
    foreach bterm [$block getBTerms] {
      if {![string match scan_in* [$bterm getName]]} continue
      set nets [list [$bterm getNet]]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
          } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            incr excused_inputs
          }
        }
      }
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set lines [split [string trim [sta::redirect_string_end]] \n]
  set scan_inputs [llength [lsearch -all -regexp $lines {^\s+\S+/SI$}]]
  if {$scan_inputs <= $excused_inputs} {
    set lines [lsearch -all -inline -not -regexp $lines {^\s+\S+/SI$}]
    set lines [lsearch -all -inline -not -regexp $lines "^Warning: There are $scan_inputs unconstrained endpoints\\.\$"]
  } else {
    set scan_inputs 0
  }
  set channel [open $report w]
  puts $channel "scan inputs set aside, open or fed by scan_in: $scan_inputs"
  puts $channel [join $lines \n]
  close $channel
  if {[llength $lines]} {
    error "check_setup is not clean, see $report:\n[join [lrange $lines 0 20] \n]"
  }
  puts "check_setup: clean, $scan_inputs scan inputs set aside, open or fed by scan_in"
}

# supply pins are counted by master, which is far quicker than a walk over
# every pin; the grid is checked once, when it is built, since placement adds
# cells but no supply shapes
proc check_supplies {grid} {
  set block [ord::get_db_block]
  set users {}
  foreach inst [$block getInsts] {
    dict incr users [[$inst getMaster] getName]
  }
  set expected {POWER 0 GROUND 0}
  dict for {name count} $users {
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict incr expected [$mterm getSigType] $count
      }
    }
  }
  foreach {net type} {VDD POWER VSS GROUND} {
    set found [$block findNet $net]
    set pins [expr {$found eq "NULL" ? 0 : [llength [$found getITerms]]}]
    if {$pins != [dict get $expected $type]} {
      error "$net reaches $pins supply pins of [dict get $expected $type]"
    }
    if {$grid} {
      check_power_grid -net $net -floorplanning
    }
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
