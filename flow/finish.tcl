source flow/common.tcl
source flow/config_backend.tcl
source flow/config_route.tcl

read_corner_views
read_db $flow_dir/7_eco.odb

# filler cells and supplies
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies 0
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antenna_nets [check_antennas -report_file $report_dir/8_final_antennas.rpt]
if {$antenna_nets} {
  error "$antenna_nets nets break the antenna rules"
}
report_design_area

# database, DEF and netlists go out ahead of extraction, which drops the
# router's patches from the database
write_db $flow_dir/8_final.odb
write_def $flow_dir/8_final.def
write_verilog -remove_cells $fill_cells $flow_dir/8_final.v
write_verilog -include_pwr_gnd $flow_dir/8_final_pg.v

# extracted timing, the one set of rules read at both corners
source $kit_platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $flow_dir/8_final.spef
read_spef -corner slow $flow_dir/8_final.spef
read_spef -corner fast $flow_dir/8_final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
write_sdc -no_timestamp $flow_dir/8_final.sdc

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/8_final_setup.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/8_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_final_electrical.rpt
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "finish: setup WNS %.1f ps, TNS %.1f ps (SS), hold WNS %.1f ps (FF), %.1f ps (SS), extracted" \
  [expr {1e12 * [sta::worst_slack_scene $slow max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}] \
  [expr {1e12 * [sta::worst_slack_scene $fast min]}] [expr {1e12 * [sta::worst_slack_scene $slow min]}]]

# GDS from the DEF, with the platform's layer map and the cells' own GDS
# The platform ships no GDS for the fakeram macros, so their cells stay
# empty in the stream and sign-off treats them as black boxes.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/stream.py --def $flow_dir/8_final.def --top $::env(TOP) \
  --tech $kit_platform/KLayout/asap7.lyt --lyt $flow_dir/8_final.lyt \
  --lef $kit_tech_lef {*}$kit_cell_lefs {*}$kit_macro_lefs \
  --gds {*}$kit_cell_gds --allow-empty [join $empty_gds_cells |] \
  --out $flow_dir/8_final.gds >@ stdout 2>@ stderr
