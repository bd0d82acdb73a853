source flow/common.tcl
source flow/config_backend.tcl
source flow/config_route.tcl

read_corner_views
read_db $flow_dir/7_route.odb

source $kit_platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $kit_dont_use_place
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

proc eco_extract {round} {
  extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
  write_spef $::flow_dir/7_eco_$round.spef
  read_spef -corner slow $::flow_dir/7_eco_$round.spef
  read_spef -corner fast $::flow_dir/7_eco_$round.spef
}

proc eco_figures {round} {
  set figures [list \
    [expr {1e12 * [sta::worst_slack_scene $::slow max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $::slow max]}] \
    [expr {1e12 * [sta::worst_slack_scene $::fast min]}] \
    [expr {1e12 * [sta::worst_slack_scene $::slow min]}]]
  puts [format "eco: round %d, setup WNS %.1f ps, TNS %.1f ps (SS), hold WNS %.1f ps (FF), %.1f ps (SS), extracted" \
    $round {*}$figures]
  return $figures
}

# Each round repairs on extracted parasitics, legalizes only the cells that
# repair added or resized, and routes again what moved. A round that changes
# nothing ends the stage.
# Extraction drops the router's patches from the database, so the database
# is written ahead of each extraction.
set round 0
write_db $flow_dir/7_eco.odb
eco_extract $round
lassign [eco_figures $round] setup tns hold_fast hold_slow

# Nets named in a router's report of violations. The router of the route
# stage can hold a few violations through all its late iterations (4 metal
# spacing violations from iteration 20 to 43,
# runs/2026-12-22-global-route-repair.rst); their nets' wires are destroyed
# and routed again from their guides in the next round.
proc violation_nets {report {count -1}} {
  if {![file exists $report]} {
    # the router may leave no report when nothing is left; a count from
    # elsewhere must then say so
    if {$count == 0} {
      return [list 0 {}]
    }
    error "eco: $report is missing"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names {}
  foreach {line list} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    # split on blanks, since a list's parsing would drop the backslashes of
    # escaped names
    set sources [regexp -all -inline {\S+} $list]
    # A violation against an instance's own shapes (a macro's obstruction
    # beside the pin of its abutting neighbour) stays wherever the net is
    # routed, so its net is not routed again.
    if {[llength [lsearch -all -glob $sources inst:*]]} {
      puts "eco: violation between [join $sources { and }] left to the floorplan"
      continue
    }
    foreach source $sources {
      if {[string match net:* $source]} {
        dict set names [string range $source 4 end] 1
      }
    }
  }
  return [list [regexp -all -line {^\s*violation type:} $text] [dict keys $names]]
}

# The router can stop on a pin that it finds no access point for, on a net
# that the round did not touch (DRT-1231, seen on a second run of the router
# on a routed database, runs/2026-12-22-detailed-routing.rst). That net's
# wires go too and the router runs again, at most three times a round.
proc eco_detailed_route {round} {
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $::report_dir/7_eco_drc.rpt
    if {![catch {detailed_route -output_drc $::report_dir/7_eco_drc.rpt \
                   -droute_end_iter $::route_end_iteration -verbose 1} message]} {
      return
    }
    set text $message
    set log $::flow_dir/logs/7_eco.log
    if {[file exists $log]} {
      set channel [open $log]
      append text "\n" [read $channel]
      close $channel
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt > 3 || ![llength $pins]} {
      error "eco: round $round, detailed routing stopped: $message"
    }
    set pin [lindex $pins end]
    set split [string last / $pin]
    set inst_name [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]
    set inst [$::block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$::block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      error "eco: round $round, detailed routing stopped on $pin, an instance not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts "eco: round $round, no access point for $pin, net [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# the route stage's violations, from its report, since this session has run
# no detailed routing yet
set channel [open $flow_dir/logs/7_route.log]
set route_log [read $channel]
close $channel
if {![regexp {route: (\d+) violations after the last iteration} $route_log -> route_count]} {
  error "eco: the route stage's log gives no count of violations"
}
lassign [violation_nets $report_dir/7_route_drc.rpt $route_count] violations violation_nets
if {$violations != $route_count} {
  error "eco: the route stage's report lists $violations violations and its log $route_count"
}
puts "eco: round 0, $violations routing violations from the route stage on [llength $violation_nets] nets"
while {$round < $eco_rounds && ($setup < 0 || $hold_fast < 0 || $hold_slow < 0 || $violations > 0)} {
  incr round
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns
  unset_case_analysis [get_ports scan_en]
  if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
    puts "eco: WARNING hold repair stopped: $message"
  }
  set_case_analysis 0 [get_ports scan_en]

  # unchanged cells held in place while the new ones are legalized
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  if {![llength $changed] && ![llength $violation_nets]} {
    puts "eco: round $round changed no cell"
    global_route -end_incremental
    break
  }

  # wires of every net on a changed cell or in a routing violation go, and
  # are routed again
  set nets {}
  foreach name $violation_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      puts "eco: WARNING net $name of a routing violation is not in the database"
    } elseif {![$net isSpecial]} {
      dict set nets $net 1
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, [llength $changed] cells added or changed, [dict size $nets] nets routed again"
  global_route -end_incremental
  eco_detailed_route $round
  lassign [violation_nets $report_dir/7_eco_drc.rpt [drt::detailed_route_num_drvs]] violations violation_nets
  if {$violations != [drt::detailed_route_num_drvs]} {
    error "eco: round $round, the report lists $violations violations and the router counts [drt::detailed_route_num_drvs]"
  }
  puts "eco: round $round, $violations routing violations"
  if {![design_is_routed]} {
    error "the ECO left nets unrouted in round $round"
  }
  write_db $flow_dir/7_eco.odb
  eco_extract $round
  lassign [eco_figures $round] setup tns hold_fast hold_slow
}

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/7_eco_setup.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/7_eco_hold.rpt
