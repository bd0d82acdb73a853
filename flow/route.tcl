source flow/common.tcl
source flow/config_backend.tcl
source flow/config_route.tcl

read_db $flow_dir/6_grt.odb
if {![grt::have_routes]} {
  error "6_grt.odb holds no global routes"
}

set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

# ROUTE_END_ITERATION cuts the search-and-repair iterations short, for a
# pass that needs a routed database sooner than a clean one. The router
# counts from 0 and runs the end iteration too: at 1 it went on into the
# second iteration.
if {[info exists ::env(ROUTE_END_ITERATION)]} {
  set route_end_iteration $::env(ROUTE_END_ITERATION)
}
detailed_route -output_drc $report_dir/7_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# Violations left after the last iteration are reported and the stage goes
# on, so that the GDS is written and sign-off's DRC lists them; the
# ROUTE_STRICT setting stops the stage on them instead.
set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations after the last iteration"
if {$violations} {
  if {[info exists ::env(ROUTE_STRICT)] && $::env(ROUTE_STRICT)} {
    write_db $flow_dir/7_route_failed.odb
    error "detailed routing left $violations violations, see $report_dir/7_route_drc.rpt"
  }
  puts "route: WARNING $violations routing violations left, see $report_dir/7_route_drc.rpt"
}
if {![design_is_routed]} {
  error "detailed routing left nets unrouted"
}
# Nets that break the antenna rules get diodes and are routed again, once;
# any left then stop the stage, after the database is kept for a look.
set antenna_nets [check_antennas -report_file $report_dir/7_route_antennas.rpt]
puts "route: $antenna_nets nets break the antenna rules"
if {$antenna_nets} {
  repair_antennas
  detailed_route -output_drc $report_dir/7_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set antenna_nets [check_antennas -report_file $report_dir/7_route_antennas.rpt]
  puts "route: $antenna_nets nets break the antenna rules after repair"
  if {$antenna_nets} {
    write_db $flow_dir/7_route_failed.odb
    error "$antenna_nets nets break the antenna rules after detailed routing and repair"
  }
}
report_design_area

write_db $flow_dir/7_route.odb
