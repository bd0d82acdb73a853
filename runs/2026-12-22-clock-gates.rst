Leaf clock gates on early enables only
======================================

Cause
-----

Synthesis put an ``ICGx1`` on every enable group of four or more flops (``clockgate -min_net_size 4``): 312 leaf gates in the netlist of the sign-off pass (runs/2026-12-21-signoff-pass.rst). A gate is clocked ahead of its registers by its own subtree, so its enable loses that latency. The flow answered with 333 split copies, a -150 ps latency on every gate at placement and balancing chains after the tree, and the split copies make up most of the 468 netlist registers that the ``rtl`` check could not pair.

The enables were measured on the placed database of the pass (``4_place.odb``, SS, wires estimated from the placement, ideal clocks). Their arrival at the gate's ``ENA`` pin, one figure per original gate, by the size of the enable's fan-in cone in generic gates of the Yosys netlist before mapping, traced back to registers and ports:

================= ====== ====== =============== ============ ==========
Cone, cells       Groups Flops  Median arrival  Worst, ps    Over 650 ps
================= ====== ====== =============== ============ ==========
0 (a register)    10     2,123  433             798          2
1 to 4            11     1,292  850             935          7
5 to 7            5      173    731             4,196 [1]_   4
8 to 11           75     2,358  545             901          20
12 to 15          198    6,100  555             822          44
16 to 31          3      1,091  970             982          2
64 and more       6      1,551  1,108           1,153        6
================= ====== ====== =============== ============ ==========

.. [1] ``u_regs.access_write_q``, on ``reg_clk`` behind the register port's 4 ns input budget.

Neither depth nor cone size alone sorts the late enables from the early ones, because a wide group's enable fans out over hundreds of flops. The deepest cones are next-state logic of the read table and the return path, which arrive after 950 ps.

Rule
----

``flow/gate_select.py`` reads the generic netlist that synthesis writes before mapping and keeps a leaf gate on a group of at least eight flops in three cases: the group's enable lies within six generic gate levels and twelve cells of registers and ports, the group holds port data registers (a flop whose output is an output port or whose data is an input port), or the group is clocked by ``clk`` itself rather than by a root gate. The last case keeps idle power down, because the free-running branch is the only one that ticks while the root gates hold the unit idle. Every other enable flop gets its multiplexer back (``dffunmap -ce-only``) before ``clockgate`` runs, so it is clocked by its branch and its enable reaches the D pin. The five root gates are instances in the RTL and stay. The rule changes synthesis, not the RTL.

A first version of the rule without the free-running case left 1,709 flops on the free branch without a gate, against 639 in the sign-off pass. On its stitched placement ``make idle-power`` (TT, ideal clocks, wires estimated) gave an idle ratio of 9.81% (idle 1.810 mW, full load 18.457 mW), against 4.50% (0.726 and 16.140 mW) on the stitched placement of the pass.

The same synthesis now maps the RTL's arrays into registers an element at a time (``memory_collect``, ``memory_map``) before Yosys can merge their words. The pass's netlist named ``loc_addr_q[e][b]`` as ``loc_addr_q[0][32e+b]``, so the ``rtl`` check paired registers of different elements. With the new names, 457 of the 467 registers that the check found only in the RTL are present under their RTL names in the generic netlist.

================================ =============== ================
Synthesis (``make synth``)       Sign-off pass   Early enables
================================ =============== ================
Enable groups                    709             646
Leaf gates (``ICGx1``)           312             66
Flops behind leaf gates          15,090          6,677
Cells                            87,658          106,689
Cell area, um2 (with macros)     22,095          23,708
================================ =============== ================

Of the 646 groups, 8 (1,264 flops) hold port data, 16 (1,530) are on the free-running clock and 47 (3,883) have early enables. The other 178 groups (8,175 flops) have late enables and 397 (818) are narrower than eight flops. The cell count grows by the enable multiplexers, which synthesis had folded into the gates; sign-off's size check allows 1.5 times the specification's 100,000 cells.

Placement
---------

Placement no longer gives the leaf gates a clock latency of -150 ps. With only early enables behind them the offset has nothing left to buy, and because a latency on a gate's clock pin also moves every register behind it, the offset had made launches from those registers look early: the scan stage, which drops it, then read -130.9 ps in the pass. ``make scan THREADS=6`` on the new netlist, from a clone of the work tree on top of commit ee6801b:

=============================== ================ ================
Stage                           Sign-off pass    Early enables
=============================== ================ ================
Starting utilization            53%              56.3%
Placement, WNS and TNS          -29.4 ps, -0.36  -0.7 ps, -0.0025
                                ns               ns
Scan chains, WNS and TNS        -130.9 ps,       -14.8 ps, -0.95
                                -16.1 ns         ns
Leaf gates split, copies        312, 333         44, 152
Instances after placement       101,224          120,183
=============================== ================ ================

The outline is now the frozen one (270.432 x 169.020 um) rather than derived from the netlist, so the starting utilization follows the netlist: 14,463.6 um2 of cells and 10,741.1 um2 of macros in a core of 268.272 x 166.860 um. Timing is at SS with ideal clocks and wires estimated from the placement.

Power
-----

``make idle-power`` on the stitched placement (TT, ideal clocks, wires estimated, activity of ``test=workload`` and of the idle window of ``test=idle``):

=============================== ================ ================
Stitched placement              Sign-off pass    Early enables
=============================== ================ ================
Full load, standard cells       16.140 mW        17.389 mW
Idle, standard cells            0.726 mW         0.733 mW
Idle ratio (limit 15%)          4.50%            4.22%
=============================== ================ ================

Full load rises by 8% because the registers behind the removed gates take every clock edge. Idle stays where it was, since the free-running branch keeps its gates and the root gates stop the rest. The clock tree adds to both figures; on the routed database of the pass the ratio was 11.00%.

RTL match
---------

``signoff run --only rtl`` on the stitched database of the first version of the rule (the same array naming) left nothing unmatched: every compare point was proved except 13 occupancy counters, which rest on 20,000 random cycles, and the only failures were the two pending rows for the registers and macros, which no longer had anything under them. The rows are removed. Outputs were compared with ``scan_en`` at 0, and the scan outputs were not compared.
