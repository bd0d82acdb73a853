# clock tree
# Clock wires are estimated as M5 because the platform's default clock
# resistance (51 ohm/um) is that of the thinnest layers.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_trunk 1
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
# The clocks check allows 60 ps at TT. The tree is built at SS, where slews
# are longer, so the same figure there leaves TT under the limit.
set clock_max_slew 60
set clock_cluster_size 30
set clock_cluster_diameter 60
set macro_clock_reach 50.0
set setup_margin 0
set setup_repair_tns 100
# Across the 24,195 endpoints within 60 ps of a hold miss, extraction moved
# hold slack at FF from the tree stage's estimate by -10.3 ps or better at
# 95% of them (-28.6 ps at 1%); repair at global route and the ECO stage
# take the rest.
set hold_margin 10
set clock_balance_roots {clk reg_clk}
set balance_step 23.5
set balance_margin 10.0
# Hold repair is held to a budget of added buffers, because it once added
# 12,800 without ending while the tree left gated and free branches 100 ps
# apart at FF.
set hold_buffer_percent 6
# The budget did not bind on the balanced tree: hold repair there ran more
# than 15,000 iterations and left 17,459 buffers. By the 2,500th iteration
# it had taken the total negative slack from -56.7 to -20.3 ns, and the
# rest took it only to -16.9 ns. Reruns of the tree stage with -max_passes 2
# and with -max_iterations 2500 followed the same course past both caps, so
# neither is given; how to bound it is still open.

# repair after the tree and again on global-route parasitics
set repair_at_global_route 1

# global and detailed routing
# Capacity held back on each layer, most on M2 to M4, where the pins and
# the followpins crowd the tracks. More held back there (0.65, 0.5, 0.3, and
# 0.55, 0.4, 0.2) left overflow that global routing had not removed after
# 21 of its 50 extra iterations; these figures routed without overflow
# after 12.
set layer_adjustments {M2 0.45 M3 0.3 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set route_end_iteration 64

# ECO rounds on the routed database; hold is repaired there on extracted
# parasitics, so only a small margin remains
set eco_rounds 3
set eco_hold_margin 3

# finish
# Filler cells go in after routing, so they carry no metal but the rails.
# Both flavours are listed, because the filler placer matches each gap to
# the threshold-voltage implant of the cells beside it.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set empty_gds_cells {fakeram.*}
