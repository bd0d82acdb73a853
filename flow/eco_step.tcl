# One step of the ECO stage, in an OpenROAD session of its own (see
# flow/eco.tcl): ECO_STEP is time, repair, route or report, ECO_ROUND the
# round, ECO_IN the database read, ECO_SPEF its parasitics and ECO_NETS a
# file of the nets to route again. Each step writes what the next needs into
# the build folder, and its figures into ECO_RESULT as a Tcl dict.
source flow/common.tcl
source flow/shift_paths.tcl
source flow/clock_leaves.tcl
source flow/port_launches.tcl
source flow/config_backend.tcl
source flow/config_route.tcl
source flow/config_eco.tcl

set step $::env(ECO_STEP)
set round $::env(ECO_ROUND)
set result [dict create]

# Detailed routing of a round stops after this iteration, as the route
# stage's does. Stopped at 12, round 1 on the routing of
# runs/2026-12-25-part-slot-and-wide-channel.rst was still falling (243,
# 150, 118, 104 in its last four iterations), as the route stage's was at
# the same iterations (245, 198, 122, 103) before it reached 9 at 21.
set eco_route_end_iteration $route_end_iteration

# Standard cells within this many um of a violation of the last routing
# move out of its way before the round's routing, so that the router finds
# room where it had failed. On the routed database of
# runs/2026-12-24-rtl-repairs.rst, whose 11 violations lie at the south end
# of the centre channel, a box widened by 1 um around each moved 134 cells
# by at most 4.9 um, all legally, in a scratch session.
set eco_spread_margin 1.0

proc write_result {} {
  set channel [open $::env(ECO_RESULT) w]
  puts $channel $::result
  close $channel
}

# Nets named in a router's report of violations, those against an
# instance's own shapes too: round 2 on the routing of
# runs/2026-12-25-part-slot-and-wide-channel.rst left one against a
# metadata way's north edge and three against a root clock gate's shapes,
# whose nets no round had routed again.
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
    foreach source $sources {
      if {[string match net:* $source]} {
        dict set names [string range $source 4 end] 1
      }
    }
  }
  return [list [regexp -all -line {^\s*violation type:} $text] [dict keys $names]]
}

# Boxes of the violations in a router's report, widened by margin um, in
# database units. Each violation must give its sources and its box.
proc violation_boxes {report margin} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set boxes {}
  set blocks [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end]
  if {[llength $blocks] != [regexp -all -line {^\s*violation type:} $text]} {
    error "eco: $report has a violation type inside another violation"
  }
  foreach block $blocks {
    if {![regexp {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer} $block -> sources x1 y1 x2 y2]} {
      error "eco: a violation in $report gives no sources and box: [string range $block 0 200]"
    }
    lappend boxes [list [dbu [expr {$x1 - $margin}]] [dbu [expr {$y1 - $margin}]] \
      [dbu [expr {$x2 + $margin}]] [dbu [expr {$y2 + $margin}]]]
  }
  return $boxes
}

proc read_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc figures {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  dict set ::result setup [expr {1e12 * [sta::worst_slack_scene $slow max]}]
  dict set ::result tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]
  dict set ::result hold_fast [expr {1e12 * [sta::worst_slack_scene $fast min]}]
  dict set ::result hold_slow [expr {1e12 * [sta::worst_slack_scene $slow min]}]
  puts [format "eco: round %d, setup WNS %.1f ps, TNS %.1f ps (SS), hold WNS %.1f ps (FF), %.1f ps (SS), extracted" \
    $::round [dict get $::result setup] [dict get $::result tns] [dict get $::result hold_fast] [dict get $::result hold_slow]]
}

switch -- $step {
  route {
    read_db $::env(ECO_IN)
  }
  default {
    read_corner_views
    read_db $::env(ECO_IN)
    source $kit_platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $kit_dont_use_place
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FUNC)
  }
}
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

switch -- $step {
  time {
    # extraction of the round's routed database; the database itself is
    # not written again, since extraction drops the router's patches
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $flow_dir/7_eco_$round.spef
    read_parasitics $flow_dir/7_eco_$round.spef
    figures
  }

  repair {
    read_parasitics $::env(ECO_SPEF)
    # The cells that the floorplan placed FIRM (the root clock gates, their
    # enable flops and inverters) are not legalized after the repair, so
    # they keep their masters: round 1 on the routing of
    # runs/2026-12-25-part-slot-and-wide-channel.rst changed a root clock
    # gate from ICGx4 to ICGx4DC in place, which overlapped its enable flop,
    # left routing violations on its shapes and stopped the finish stage's
    # placement check.
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "FIRM"} {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # Wires of every net in a routing violation, or named by the stage's
    # driver, go before the incremental session, and are routed again. A net
    # whose global route the repair could not read back (RSZ-0074, on a net
    # that the round before had cloned, in round 2 of
    # runs/2026-12-23-rebuild-and-route.rst) passed once its wires were gone
    # before the session.
    set nets {}
    set channel [open $::env(ECO_NETS)]
    set names [read $channel]
    close $channel
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: net $name, named to be routed again, is not in the database"
      }
      if {![$net isSpecial]} {
        dict set nets $net 1
      }
    }
    foreach net [dict keys $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }

    global_route -start_incremental {*}$grt_options
    # slow clock leaves mended on the extracted parasitics too (see
    # flow/clock_leaves.tcl); the placer must hold the rows first
    if {$mend_clock_leaves} {
      detailed_placement
      mend_clock_leaves
    }
    if {$relieve_port_launches} {
      dict set result relieved [relieve_port_launches]
    }
    repair_slews
    repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns
    # hold on the shift paths too, with scan_en free
    free_shift_paths
    if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
      puts "eco: WARNING hold repair stopped: $message"
    }
    hold_shift_paths
    # Slews once more, as at global routing: a clock gate that round 1's
    # setup repair cloned kept its scan enable at 392 ps at SS through
    # sign-off, because this round's repair_design had run before the clone
    # (runs/2026-12-23-rebuild-and-route.rst).
    repair_slews

    # Cells beside the last routing's violations move out of the widened
    # boxes, which are placement blockages while the legalizer runs.
    set boxes {}
    if {$::env(ECO_DRC) ne ""} {
      set boxes [violation_boxes $::env(ECO_DRC) $eco_spread_margin]
    }
    set blockages {}
    foreach box $boxes {
      lappend blockages [odb::dbBlockage_create $block {*}$box]
    }
    set spread {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set bbox [$inst getBBox]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$bbox xMax] > $x1 && [$bbox xMin] < $x2 && [$bbox yMax] > $y1 && [$bbox yMin] < $y2} {
          dict set spread [$inst getName] 1
          break
        }
      }
    }

    # unchanged cells held in place while the new ones, and those beside the
    # violations, are legalized
    set changed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $spread $name]} {
        continue
      }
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
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    # an overlap stops the round here rather than at the finish stage; the
    # check comes after the blockages go, since taps inside them fail it
    check_placement -verbose
    set moved 0
    foreach name [dict keys $spread] {
      set inst [$block findInst $name]
      if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr moved
        lappend changed $inst
      }
    }
    puts "eco: round $round, [dict size $spread] cells beside [llength $boxes] routing violations, $moved of them moved"
    dict set result spread $moved

    # wires of every net on a changed cell go too, and are routed again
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
    global_route -end_incremental {*}$grt_options
    puts "eco: round $round, [llength $changed] cells added or changed, [dict size $nets] nets to route again"
    dict set result changed [llength $changed]
    dict set result nets [dict size $nets]
    write_db $flow_dir/7_eco_${round}_repaired.odb
  }

  route {
    # The router can stop on a pin that it finds no access point for, on a
    # net that the round did not touch (DRT-1231, seen on a second run of
    # the router on a routed database, runs/2026-12-22-detailed-routing.rst).
    # That net's wires go too and the router runs again, at most three times.
    set report $report_dir/7_eco_${round}_drc.rpt
    for {set attempt 1} {1} {incr attempt} {
      file delete -force $report
      utl::teeStringBegin
      set failed [catch {detailed_route -output_drc $report -droute_end_iter $eco_route_end_iteration -verbose 1} message]
      set log [utl::teeStringEnd]
      if {!$failed} {
        break
      }
      set pins [regexp -all -inline {Pin (\S+) does not have access point} "$message\n$log"]
      if {$attempt > 3 || ![llength $pins]} {
        error "eco: round $round, detailed routing stopped: $message"
      }
      set pin [lindex $pins end]
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: round $round, detailed routing stopped on $pin, an instance not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      puts "eco: round $round, no access point for $pin, net [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    if {![design_is_routed]} {
      error "eco: round $round left nets unrouted"
    }
    set count [drt::detailed_route_num_drvs]
    lassign [violation_nets $report $count] violations nets
    if {$violations != $count} {
      error "eco: round $round, the report lists $violations violations and the router counts $count"
    }
    puts "eco: round $round, $violations routing violations, [llength $nets] nets to route again"
    dict set result violations $violations
    dict set result violation_nets $nets
    write_db $flow_dir/7_eco_$round.odb
  }

  report {
    read_parasitics $::env(ECO_SPEF)
    figures
    report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/7_eco_setup.rpt
    report_checks -path_delay min -scenes {slow fast} -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/7_eco_hold.rpt
  }

  default {
    error "eco: unknown step $step"
  }
}
write_result
