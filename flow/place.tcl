source flow/common.tcl

read_timing_views SS
read_db $flow_dir/3_pdn.odb
read_constraints $::env(SDC_FUNC)

# wire parasitics are the platform's estimates; M8 and M9 have none there,
# which stops the power-grid analysis, so they get the extraction values
source $kit_platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source flow/wire_rc.tcl
set_wire_estimates
set_dont_use $kit_dont_use_place

# global placement, timing driven except in the quick placement that CI uses
# for its structural checks
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
set place_timing [expr {$::env(PLACE_TIMING) != 0}]
if {$place_timing} {
  global_placement -density $place_density -timing_driven -routability_driven
} else {
  global_placement -density $place_density
}

# leaf clock gates split among their registers
source flow/gate_split.tcl

# port buffers and electrical repair
# Case analysis holds scan_en and scan_mode in both modes, which keeps
# buffer_ports and repair_design off them, yet scan_en reaches every flop
# and clock gate: both are freed for the repair and held again after it.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# legal placement
detailed_placement

# setup repair at SS on the legal placement, legalized again after it
if {$place_timing} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0
  detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect
check_supplies 0

# timing at SS with estimated wires
estimate_parasitics -placement
check_constrained $report_dir/4_place_check_setup.txt 0
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_electrical.rpt
report_design_area
puts [format "place: worst setup slack %.1f ps, total negative slack %.1f ps, hold %.1f ps (ideal clocks)" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts "place: [llength [[ord::get_db_block] getInsts]] instances"

write_db $flow_dir/4_place.odb
write_verilog $flow_dir/4_place.v
