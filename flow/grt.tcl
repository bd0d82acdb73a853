source flow/common.tcl
source flow/shift_paths.tcl
source flow/config_backend.tcl
source flow/config_route.tcl

# GRT_RESUME=1 is the stage's second session after a setup repair that the
# router stopped (see the repair below): it starts from the database that the
# first session wrote then, whose clock and launch buffers are in place.
set resume [expr {[info exists ::env(GRT_RESUME)] && $::env(GRT_RESUME)}]
read_corner_views
if {$resume} {
  read_db $flow_dir/6_grt_setup_stop.odb
} else {
  read_db $flow_dir/5_cts.odb
}

source $kit_platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# the platform's resistance and capacitance of M2 to M7 scaled to those of
# extraction (see flow/config_route.tcl), for global-route parasitics
set channel [open $kit_platform/setRC.tcl]
set platform_rc [read $channel]
close $channel
set scaled_layers 0
foreach {line layer r c} [regexp -all -inline -line {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $platform_rc] {
  set_layer_rc -layer $layer -resistance [expr {$r * $grt_rc_scale}] -capacitance [expr {$c * $grt_rc_scale}]
  incr scaled_layers
}
if {$scaled_layers != 6} {
  error "grt: the platform's setRC.tcl gave the resistance and capacitance of $scaled_layers of the layers M2 to M7"
}
source flow/wire_rc.tcl
set_wire_estimates
set_dont_use $kit_dont_use_place
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_FUNC)

# The tree's non-default rules (double spacing on its root nets) come off
# before routing. With them, the router's incremental update stopped the
# repair below with GRT-0229 (an edge usage of 65535, an underflow) on the
# tree of runs/2026-12-23-stacked-gap.rst, as it had once before on another
# tree; a like heap underflow on a clock net (GRT-0183) is known to go away
# without the rules.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "grt: non-default rules taken off $ndr_nets nets"

# a clock buffer of its own for each SRAM clock pin (see flow/macro_clocks.tcl);
# the detailed placer must hold the rows before a buffer is inserted
if {$buffer_macro_clocks && !$resume} {
  source flow/macro_clocks.tcl
  detailed_placement
  puts "grt: [buffer_macro_clocks] SRAM clock pins buffered"
  detailed_placement
  estimate_parasitics -placement
}
# far sinks of slow clock nets under buffers of their own (see
# flow/clock_leaves.tcl), on the placement's wire estimate at SS
if {$mend_clock_leaves && !$resume} {
  source flow/clock_leaves.tcl
  detailed_placement
  mend_clock_leaves
  detailed_placement
  estimate_parasitics -placement
}

# earlier clocks for the registers that launch many setup misses (see
# flow/launch_skew.tcl), on the placement's wire estimate at SS, so that
# the first routing routes the new buffers' nets. In a trial inside the
# repair's incremental routing session, on the global route of commit
# 4a57f3e, the incremental routing that followed stopped with congestion
# (GRT-0116). insert_buffer legalizes each new buffer through the detailed
# placer, which must hold the rows first (it stopped on a floating-point
# exception in another trial without).
if {$advance_launch && !$resume} {
  source flow/launch_skew.tcl
  detailed_placement
  lassign [advance_launch_clocks] planned buffers
  puts "grt: $planned registers clocked earlier through $buffers new clock buffers"
  detailed_placement
  estimate_parasitics -placement
}

# global_route stops on overflow by itself; its total is taken from the
# final congestion table, and a table that can't be read stops the stage too
proc route_globally {args} {
  utl::teeStringBegin
  set failed [catch {global_route -verbose {*}$::grt_options {*}$args} message]
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
    set overflow "unknown"
  }
  puts "grt: overflow $overflow"
  if {$failed || $overflow ne "0"} {
    write_db $::flow_dir/6_grt_failed.odb
    error "global routing failed with overflow $overflow: $message"
  }
}

route_globally -congestion_report_file $report_dir/6_grt_congestion.rpt

proc report_grt_timing {step} {
  estimate_parasitics -global_routing
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "grt: %s: setup WNS %.1f ps, TNS %.1f ps (SS), hold WNS %.1f ps (FF)" $step \
    [expr {1e12 * [sta::worst_slack_scene $slow max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}] \
    [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
}
report_grt_timing "first route"

# Optional: the gated branches brought level once more on global-route
# parasitics, and the design routed again before the repair. On the
# rebuild's tree this added 742 buffers and gained 1.7 ps of WNS and 6.4 ns
# of TNS before repair (runs/2026-12-22-global-route-repair.rst), so the
# flow leaves it off.
if {$balance_at_global_route} {
  set balance_parasitics global_routing
  set balance_passes 1
  set balance_prefix clock_balance_grt
  # Buffer insertion legalizes each new buffer through the detailed
  # placer, which must hold the rows first: without it the insertion
  # stopped on a floating-point exception in the placer.
  detailed_placement
  source flow/clock_balance.tcl
  detailed_placement
  # The new buffers' nets have no global route yet; the design is routed
  # again so that the repair times them on routes.
  grt::clear_route_guides
  route_globally -congestion_report_file $report_dir/6_grt_congestion_balance.rpt
  report_grt_timing "after balancing, routed again"
}

# Repair on global-route parasitics. With repair_incremental the repair runs
# inside an incremental routing session, and only the nets that it changed
# are routed again after it: the repair's own figure (-28.6 ps) and that of
# the routing (-29.3 ps) then agree, where a fresh routing of every net
# after the repair gave -74.4 ps on the same tree
# (runs/2026-12-22-global-route-repair.rst). In one trial on another tree
# the router's incremental update stopped the repair with GRT-0229 (an edge
# usage of 65535, an underflow); the stage then stops, and the plain
# routing (repair_incremental 0) is the fallback.
if {$repair_at_global_route} {
  if {$repair_incremental} {
    global_route -start_incremental {*}$grt_options
  }
  estimate_parasitics -global_routing
  repair_slews
  # The router's incremental update inside the setup repair stopped with
  # GRT-0183 (heap underflow in its 3D maze, on an ordinary two-pin net)
  # after about 365 of the repair's iterations on commit 338db76, and a fresh
  # routing in the same session then crashed in the router's maze
  # (runs/2026-12-27-strap-pair-blockage.rst). So the session writes the
  # cells that the repair had changed by then to 6_grt_setup_stop.odb and
  # ends, and the stage goes on in a second session (GRT_RESUME=1), which
  # routes every net afresh and repairs again from there. A second stop ends
  # the stage.
  if {[catch {repair_timing -setup -setup_margin $grt_setup_margin -repair_tns $grt_repair_tns -verbose} message]} {
    if {$resume} {
      error "grt: setup repair stopped again in the second session: $message"
    }
    puts "grt: WARNING setup repair stopped: $message; the stage goes on in a second session"
    write_db $flow_dir/6_grt_setup_stop.odb
    exit 0
  }

  # hold on the shift paths too, with scan_en free
  free_shift_paths
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose} message]} {
    puts "grt: WARNING hold repair stopped: $message"
  }
  hold_shift_paths
  # Slews once more: setup and hold repair left pins over the 320 ps limit
  # that the first repair_design had cleared (on the global route of commit
  # 4a57f3e, 26 pins up to 448 ps at SS, one of them the input of a buffer
  # on the worst path, runs/2026-12-23-wire-estimate.rst).
  repair_slews
  detailed_placement
  check_placement -verbose
  if {$repair_incremental} {
    route_globally -end_incremental -congestion_report_file $report_dir/6_grt_congestion_repair.rpt
  } else {
    grt::clear_route_guides
    route_globally -congestion_report_file $report_dir/6_grt_congestion_repair.rpt
  }
}

# antennas
# ASAP7's technology LEF has no antenna rules and its library no diode, so
# nothing is expected here, and jumpers are the only repair there could be.
set antenna_nets [check_antennas -report_file $report_dir/6_grt_antennas.rpt]
if {$antenna_nets} {
  repair_antennas -jumper_only -iterations 3
  set antenna_nets [check_antennas -report_file $report_dir/6_grt_antennas.rpt]
}
puts "grt: $antenna_nets nets break the antenna rules"
if {$antenna_nets} {
  error "$antenna_nets nets still break the antenna rules"
}
global_connect
check_supplies 0

# timing with global-route parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/6_grt_setup.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/6_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_grt_electrical.rpt
report_design_area
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "grt: setup WNS %.1f ps, TNS %.1f ps (SS), hold WNS %.1f ps (FF), %.1f ps (SS)" \
  [expr {1e12 * [sta::worst_slack_scene $slow max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}] \
  [expr {1e12 * [sta::worst_slack_scene $fast min]}] [expr {1e12 * [sta::worst_slack_scene $slow min]}]]

write_db $flow_dir/6_grt.odb
