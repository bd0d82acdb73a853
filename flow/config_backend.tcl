# clock tree
# Clock wires are estimated in flow/wire_rc.tcl.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_trunk 1
set clock_buffer BUFx12_ASAP7_75t_L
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
