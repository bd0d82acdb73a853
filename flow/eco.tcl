# ECO stage: rounds of repair on extracted parasitics and incremental
# detailed routing, on the routed database, until extracted setup at SS and
# hold at FF and SS meet and no violation is left that a new route can clear.
#
# Run by tclsh. Each step is an OpenROAD session of its own
# (flow/eco_step.tcl): extraction and timing, repair, detailed routing. In
# one session, the timing graph with both corners' extracted parasitics
# (about 12 GB) and the router (about 37 GB) together passed the machine's
# 47 GB, and the session was killed in its first routing iteration
# (runs/2026-12-23-routing-and-eco.rst).
source flow/config_route.tcl

set flow_dir $::env(FLOW_DIR)
set log_dir $flow_dir/logs
set openroad [list openroad -no_init -exit -threads $::env(THREADS)]

# what each step leaves for the next, besides its result
proc step_output {name round} {
  switch -- $name {
    time {return $::flow_dir/7_eco_$round.spef}
    repair {return $::flow_dir/7_eco_${round}_repaired.odb}
    route {return $::flow_dir/7_eco_$round.odb}
  }
  return ""
}

# A step is run again only when the content of its inputs changes: its
# scripts, the constraints and kit lists, the database and the files that
# it is given, the round and the thread count. A session that stops in a
# later round then resumes from the steps that it had finished.
proc step_key {name round in arguments} {
  set files [list flow/eco_step.tcl flow/common.tcl flow/shift_paths.tcl flow/clock_leaves.tcl flow/port_launches.tcl flow/config.tcl \
    flow/config_backend.tcl flow/config_route.tcl flow/config_eco.tcl $::env(SDC_FUNC) $::env(KIT_TCL) $in]
  foreach {key value} $arguments {
    if {[file isfile $value]} {
      lappend files $value
    }
  }
  set sums [exec sha256sum {*}$files]
  return [lindex [exec sha256sum << "$name $round $::env(THREADS) $arguments\n$sums"] 0]
}

# one step: its log, its "eco:" lines echoed, its result dict returned
proc step {name round in args} {
  set log $::log_dir/7_eco_${round}_$name.log
  set result $::flow_dir/7_eco_${round}_$name.result
  set hash [step_key $name $round $in $args]
  set output [step_output $name $round]
  if {$output ne "" && [file exists $result] && [file exists $result.key] && [file exists $output]} {
    set channel [open $result.key]
    set old [string trim [read $channel]]
    close $channel
    if {$old eq $hash} {
      set channel [open $log]
      set text [read $channel]
      close $channel
      foreach line [regexp -all -inline -line {^eco: .*$} $text] {
        puts $line
      }
      puts "eco: round $round, step $name taken from its earlier run, whose inputs are unchanged"
      set channel [open $result]
      set values [read $channel]
      close $channel
      return $values
    }
  }
  file delete -force $result $result.key
  set ::env(ECO_STEP) $name
  set ::env(ECO_ROUND) $round
  set ::env(ECO_IN) $in
  set ::env(ECO_RESULT) $result
  foreach {key value} $args {
    set ::env($key) $value
  }
  set failed [catch {exec {*}$::openroad flow/eco_step.tcl > $log 2>@1} message]
  set channel [open $log]
  set text [read $channel]
  close $channel
  foreach line [regexp -all -inline -line {^eco: .*$} $text] {
    puts $line
  }
  if {$failed || ![file exists $result]} {
    puts [join [lrange [split [string trim $text] \n] end-19 end] \n]
    error "eco: step $name of round $round failed, see $log"
  }
  set channel [open $result.key w]
  puts $channel $hash
  close $channel
  set channel [open $result]
  set values [read $channel]
  close $channel
  return $values
}

# the route stage's violations, from its report and log
set channel [open $log_dir/7_route.log]
set route_log [read $channel]
close $channel
if {![regexp {route: (\d+) violations after the last iteration} $route_log -> violations]} {
  error "eco: the route stage's log gives no count of violations"
}
set nets {}
if {$violations} {
  set report $flow_dir/reports/7_route_drc.rpt
  if {![file exists $report]} {
    error "eco: $report is missing"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[regexp -all -line {^\s*violation type:} $text] != $violations} {
    error "eco: the route stage's report and log disagree on the count of violations"
  }
  foreach {line list} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    set sources [regexp -all -inline {\S+} $list]
    foreach source $sources {
      if {[string match net:* $source]} {
        lappend nets [string range $source 4 end]
      }
    }
  }
}
puts "eco: round 0, $violations routing violations from the route stage, [llength $nets] nets to route again"

# the report whose violations the next repair makes room for
set drc_report [expr {$violations ? "$flow_dir/reports/7_route_drc.rpt" : ""}]

set round 0
set database $flow_dir/7_route.odb
set figures [step time 0 $database]
while {$round < $eco_rounds} {
  if {[dict get $figures setup] >= 0 && [dict get $figures hold_fast] >= 0 && [dict get $figures hold_slow] >= 0 \
      && ![llength $nets]} {
    break
  }
  incr round
  set nets_file $flow_dir/7_eco_${round}_nets.txt
  # A repair that stops with RSZ-0074 on a net whose global route it cannot
  # read back runs again with that net's wires gone before its incremental
  # session (round 2 of runs/2026-12-23-rebuild-and-route.rst, on a net that
  # round 1 had cloned), at most three times. A repair that stops otherwise
  # after the first round leaves the last routed round standing, since
  # nothing of it has been written to that round's database.
  set repaired 0
  for {set attempt 1} {1} {incr attempt} {
    set channel [open $nets_file w]
    puts $channel $nets
    close $channel
    if {![catch {step repair $round $database ECO_SPEF $flow_dir/7_eco_[expr {$round - 1}].spef ECO_NETS $nets_file \
        ECO_DRC $drc_report} repair]} {
      set repaired 1
      break
    }
    set channel [open $log_dir/7_eco_${round}_repair.log]
    set text [read $channel]
    close $channel
    if {$attempt <= 3 && [regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} $text -> name]
        && $name ni $nets} {
      puts "eco: round $round, the repair stopped on the global route of $name (RSZ-0074), run again with its wires gone"
      lappend nets $name
      continue
    }
    if {$round == 1} {
      error $repair
    }
    puts "eco: WARNING round $round, the repair stopped ($repair); the database of round [expr {$round - 1}] stands"
    break
  }
  if {!$repaired} {
    incr round -1
    break
  }
  if {![dict get $repair changed] && ![dict get $repair nets]} {
    puts "eco: round $round changed no cell and routes no net again"
    incr round -1
    break
  }
  set routed [step route $round $flow_dir/7_eco_${round}_repaired.odb]
  # A round whose routing leaves more violations than the routing that it
  # started from is not kept, and the stage ends on the round before. On
  # the routing of runs/2026-12-24-rtl-repairs.rst (11 violations), round
  # 1's router, whose first two iterations visited the whole die, stood at
  # 6,248 after its fourth iteration (runs/2026-12-25-channel-and-eco.rst).
  if {[dict get $routed violations] > $violations} {
    puts "eco: WARNING round $round left [dict get $routed violations] routing violations against $violations before it; the database of round [expr {$round - 1}] stands"
    incr round -1
    break
  }
  set violations [dict get $routed violations]
  set nets [dict get $routed violation_nets]
  set drc_report [expr {$violations ? "$flow_dir/reports/7_eco_${round}_drc.rpt" : ""}]
  set database $flow_dir/7_eco_$round.odb
  set figures [step time $round $database]
}

step report $round $database ECO_SPEF $flow_dir/7_eco_$round.spef
file copy -force $database $flow_dir/7_eco.odb
# the copy keeps the round's date, which make would read as older than the
# stage's stamp
file mtime $flow_dir/7_eco.odb [clock seconds]
puts "eco: $round rounds, $violations routing violations left, database of round $round"
