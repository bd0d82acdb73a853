# Settings of the stages after the clock tree: global and detailed routing,
# the ECO rounds and the finish. They are kept apart from the clock tree's
# settings so that a change here does not redo the tree stage.

# A clock buffer of its own for each SRAM clock pin before global routing
# (see flow/macro_clocks.tcl). On the tree stage's database of
# runs/2026-12-23-stacked-gap.rst, with wires estimated at TT, the SRAM
# clock pins' slews went from 49.5 to 172.9 ps to 19.9 to 22.0 ps, and the
# clock pins over 60 ps from 105 to 100.
set buffer_macro_clocks 1
# Clock nets with a register or SRAM clock pin over clock_leaf_slew ps at SS
# on the placement's wire estimate get their far sinks grouped under buffers
# of their own before global routing (see flow/clock_leaves.tcl);
# clock_leaf_group is the reach of a group in um. In a scratch session on the
# tree stage's database of runs/2026-12-23-stacked-gap.rst, at TT with the
# SRAM clocks buffered, it mended 13 nets (2 clock gates sized up, 18
# buffers) and left no clock pin over 60 ps, against 100.
set mend_clock_leaves 1
set clock_leaf_slew 60.0
set clock_leaf_group 25.0

# Options of every global routing, incremental ones too (each call sets
# them again, and -resistance_aware is off unless given). The router gives
# the critical nets' share of its layer assignment to low-resistance
# layers. On the tree stage's database of runs/2026-12-23-wire-estimate.rst
# the first route gave setup WNS -192.7 ps, TNS -95.9 ns at SS and hold
# -42.4 ps at FF without them, and -40.9 ps, -6.5 ns and -31.9 ps with
# these, both without overflow.
set grt_options {-critical_nets_percentage 10 -resistance_aware}

# Repair on global-route parasitics (see flow/grt.tcl)
set repair_at_global_route 1
# Share of the violating endpoints, in percent, whose total negative slack
# the setup repair at global route works on. On the tree of
# runs/2026-12-23-stacked-gap.rst, with 100, the repair had taken the worst
# slack from -169.3 to -87.5 ps by its 360th iteration and to -86.1 ps by
# its 3,370th, an hour later, while the total went from -9.8 to -4.7 ns; the
# ECO stage repairs setup again on extracted parasitics.
set grt_repair_tns 20
# Extraction of the detailed routing gave -48.9 ps where global routing
# after repair had given -0.1 ps (runs/2026-12-24-rtl-repairs.rst), so the
# repair at global route aims 20 ps above the clock and the ECO stage works
# the rest on extracted parasitics.
set grt_setup_margin 20
# Earlier clocks for registers that launch at least launch_min_endpoints
# setup misses at SS on the placement's wire estimate, before the first
# global route (see flow/launch_skew.tcl):
# at most launch_max_advance ps earlier, by as much as the worst miss plus
# launch_margin, no more than the register's own input slack less
# launch_margin, and never more than launch_window ps before the mean
# arrival of its clock's registers. launch_buffer_delay is the new clock
# buffer's delay with its wire, as the walk up the branch reckons it: in a
# trial on the tree stage's database of runs/2026-12-23-stacked-gap.rst,
# with wires estimated at 1.25, registers came 40 to 69 ps after the tap
# net's arrival, and 20 registers moved to 13 buffers took the total
# negative slack from -81.0 to -75.3 ns (runs/2026-12-23-wire-estimate.rst).
set advance_launch 1
set launch_min_endpoints 5
set launch_max_advance 60.0
set launch_margin 10.0
set launch_window 30.0
set launch_least_advance 10.0
set launch_buffer_delay 60.0
# The platform's resistance and capacitance of M2 to M7 are scaled by this
# factor for global-route parasitics. On the routed database of
# runs/2026-12-23-routing-and-eco.rst, 700 endpoints within 150 ps of a
# setup miss at SS had extracted slack 62.2 ps below their global-route
# slack on average with the platform's figures (setup WNS -29.3 ps against
# -156.8 ps extracted); with both scaled by 1.13 the mean difference was
# 2.3 ps (median 0.6, 10th and 90th percentiles -40.8 and +51.0 ps).
set grt_rc_scale 1.13
# Only the nets that the repair changed are routed again after it, inside
# an incremental routing session; the others keep the routes that the
# repair timed. A fresh routing of every net after the repair gave back
# most of what it had gained (see flow/grt.tcl). 0 routes every net again.
set repair_incremental 1
# Gated branches balanced again on global-route parasitics, off (see
# flow/grt.tcl)
set balance_at_global_route 0

# global and detailed routing
# Capacity held back on each layer. Global routing of the tree stage's
# database with 0.45, 0.3 and 0.15 on M2 to M4 (0.15 above) left no
# overflow, but its detours gave setup WNS -428.5 ps and TNS -706 ns at SS
# on its parasitics, against -0.9 ps estimated; 0.3, 0.2 and 0.1 (0.1 above)
# gave -195.5 ps, these figures -110.3 ps and TNS -44 ns, and none at all
# -89.6 ps and -28 ns, each without overflow. These keep a little room on
# the layers that pin access crowds.
set layer_adjustments {M2 0.15 M3 0.1 M4 0.05 M5 0.05 M6 0.05 M7 0.05}
# Iterations of detailed routing, counted from 0. On the global route of the
# incremental repair the router was down to 4 violations (metal spacing on
# M3 and M4) at iteration 20, 194 minutes in on ten threads, and held them
# through iteration 43 at about 2 minutes an iteration
# (runs/2026-12-22-global-route-repair.rst). It stops at 22; the ECO stage
# routes the nets of any violation left again from their guides.
set route_end_iteration 22

# ECO rounds on the routed database; hold is repaired there on extracted
# parasitics, so only a small margin remains. ECO_ROUNDS can lower the count
# for one run, and a round already finished is kept either way.
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
set eco_hold_margin 3

# finish
# Filler cells go in after routing, so they carry no metal but the rails.
# Both flavours are listed, because the filler placer matches each gap to
# the threshold-voltage implant of the cells beside it.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set empty_gds_cells {fakeram.*}
