# scan shift mode, times in ps, loads in fF

# one tester clock on both clock ports, so the two are timed together
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift: every scan flop on its scan input, every clock gate open, and the
# reset ports straight to the logic
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# resets
# The tester holds both reset ports inactive through the whole of shift, and
# scan_mode passes them straight to the reset pins, so they are constant here.
# Timed as inputs they would fail removal at the core reset chain, although no
# reset is released during shift.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# on-chip variation; the SRAM macros have a typical view only, so they get 10%
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# register port, on reg_clk
set register_inputs [get_ports {rg_req rg_write rg_addr* rg_wdata* reg_rst_n}]
set register_outputs [get_ports {rg_ack rg_rdata*}]
set_input_delay {*}$register_edge -max 4000 $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max 4000 $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# every other port, on clk
set core_inputs [get_ports -filter "direction == input" {rq_* dc_* sc_* rr_* wn_* scan_* rst_n}]
set core_outputs [get_ports -filter "direction == output" {rq_* dc_* sc_* scan_*}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# register port crossings
# In shift every scan flop takes its scan input, so a crossing flop never
# captures at D. The clk and reg_clk trees are balanced apart and reach their
# flops several hundred picoseconds apart at one tester edge, so hold into
# these D pins is cut from the other clock only. Setup, hold from their own
# clock and the chain crossings through the lockup latches stay timed. The
# scan shift simulation drives every D pin at random and checks each chain.
set_false_path -hold -from [get_clocks reg_clk] \
  -to [get_pins {u_regs.u_request_sync.stage1_q*/D u_regs.read_data_q*/D meta_base*/D ctl_spec_enable*/D ctl_train_enable*/D}]
# the same into reg_clk, at the acknowledge synchronizer and the read data
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_regs.u_ack_sync.stage1_q*/D rg_rdata*/D}]
