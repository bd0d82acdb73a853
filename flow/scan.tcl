source flow/common.tcl

read_timing_views SS
read_db $flow_dir/4_place.odb
read_constraints $::env(SDC_FUNC)
source $kit_platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source flow/wire_rc.tcl
set_wire_estimates
set_dont_use $kit_dont_use_place

# chains by location on the placed design
set scan_chain_file $flow_dir/scan_chains.txt
source flow/scan_stitch.tcl

# lockup latches and port buffers legalized beside their neighbours
detailed_placement
check_placement -verbose
global_connect
check_supplies 0

# timing at SS with estimated wires, every scan input now driven
estimate_parasitics -placement
check_constrained $report_dir/4_scan_check_setup.txt 1
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/4_scan_setup.rpt
puts [format "scan: worst setup slack %.1f ps, total negative slack %.1f ps, hold %.1f ps (ideal clocks)" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

write_db $flow_dir/4_scan.odb
write_verilog $flow_dir/4_scan.v
