# functional mode, times in ps, loads in fF

# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan off: synchronized resets, and every scan flop and clock gate on its
# functional input
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# transaction layer requests
set_input_delay {*}$core_edge -max 500 [get_ports {rq_valid rq_addr* rq_tag*}]
set_input_delay {*}$core_edge -min 0 [get_ports {rq_valid rq_addr* rq_tag*}]
set_output_delay {*}$core_edge -max 500 [get_ports rq_ready]
set_output_delay {*}$core_edge -min 0 [get_ports rq_ready]

# decompressor
set_output_delay {*}$core_edge -max 500 [get_ports {dc_valid dc_data* dc_tag* dc_size* dc_poison}]
set_output_delay {*}$core_edge -min 0 [get_ports {dc_valid dc_data* dc_tag* dc_size* dc_poison}]
set_input_delay {*}$core_edge -max 500 [get_ports dc_ready]
set_input_delay {*}$core_edge -min 0 [get_ports dc_ready]

# scheduler commands and verdicts
set_output_delay {*}$core_edge -max 560 [get_ports {sc_cmd_* sc_vrd_*}]
set_output_delay {*}$core_edge -min 0 [get_ports {sc_cmd_* sc_vrd_*}]
set_input_delay {*}$core_edge -max 560 [get_ports sc_credit]
set_input_delay {*}$core_edge -min 0 [get_ports sc_credit]

# read return
set_input_delay {*}$core_edge -max 680 [get_ports rr_*]
set_input_delay {*}$core_edge -min 0 [get_ports rr_*]

# write and compaction notices
set_input_delay {*}$core_edge -max 625 [get_ports wn_*]
set_input_delay {*}$core_edge -min 0 [get_ports wn_*]

# register port
set_input_delay {*}$register_edge -max 4000 [get_ports {rg_req rg_write rg_addr* rg_wdata*}]
set_input_delay {*}$register_edge -min 0 [get_ports {rg_req rg_write rg_addr* rg_wdata*}]
set_output_delay {*}$register_edge -max 4000 [get_ports {rg_ack rg_rdata*}]
set_output_delay {*}$register_edge -min 0 [get_ports {rg_ack rg_rdata*}]

# resets
# Both resets are asserted asynchronously and released through two-flop
# synchronizers, so they get no input delay. The bound keeps the assertion
# within one core cycle, and hold has no meaning for an asynchronous input.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clock crossing
# The register port crosses between clk and reg_clk through the toggle
# handshake, whose two-flop synchronizers settle metastability. The bound
# lets the held request and read data settle within one core cycle of the
# toggle, and hold between the unrelated clocks has no meaning.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# scan
# The scan ports carry no functional data: scan_in reaches only scan inputs
# that scan_en holds off, and scan_out is timed in shift mode alone. Both
# are excluded here, after a delay that keeps the ports constrained.
set_input_delay {*}$core_edge -max 0 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 0 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
