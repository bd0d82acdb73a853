Clock trunk, chains on the tree and hold margin
===============================================

Cause
-----

In the sign-off pass the tree builder took the whole of ``clk`` at once. It hung the five root gates on the leaves of one tree over the die, so that they were clocked 354 ps after the port at SS, and every gated branch then carried that delay and a tree of its own below the gate. The free-running branch, at 154 ps, was brought level by chains of 16 or 17 buffers, and the registers ended 699 to 757 ps after the port (runs/2026-12-21-signoff-pass.rst). The chains had been stitched before the tree, on the nets as synthesis left them, and the leaf nets of the tree cut across them, so most hold misses were scan hops between branches.

The hold margin of 20 ps was a guess. Between the tree stage's estimate and the extracted timing of the pass, hold slack at FF moved by -10.3 ps or better at 95% of the 24,195 endpoints within 60 ps of a miss, by -28.6 ps at 1%, and by +0.1 ps at the median (both databases timed at FF with the functional constraints, ``5_cts.odb`` with wires estimated from the placement, ``8_final.odb`` with its SPEF).

Fix
---

- The root buffer beside the root gates in the centre channel drives the five root gates and one buffer, ``clock_free``, for the free-running branch. The tree builder then builds only below them (``-clk_nets``: ``clk_free``, ``reg_clk`` and every clock gate's output), with clusters of up to 30 registers within 60 um.
- The tree's clock slew is held to 60 ps at SS (``set_max_transition -clock_path``).
- The tree builder cloned two leaf gates and left the clones' clock pins open, with no message. The stage connects a clone to its original's clock and stops on any other clock gate without a clock. The flops behind the clones were found unclocked by the scan stitcher, which stops on a flop whose clock leads to no port.
- After the tree and the balancing, the chains are taken apart (``flow/scan_unstitch.tcl``) and stitched again by the same script as after placement, now on the leaf nets, each from a new buffer at its ``scan_in`` port. The chain list of the final netlist is ``scan_chains_tree.txt``.
- ``repair_design`` runs after the tree, ahead of timing repair.
- The hold margin is 10 ps, from the figures above. Repair at global route is on again, and an ECO stage on the routed database repairs on extracted parasitics.

Results
-------

``make cts THREADS=10`` from the stitched placement of runs/2026-12-22-clock-gates.rst, in a clone of the work tree on top of commit b67cf79:

=================================== ================== ==================
Tree stage                          Sign-off pass      Trunk
=================================== ================== ==================
Registers before balancing, SS      153.6 to 724.5 ps  208.7 to 491.9 ps
Balancing buffers, two passes       964                870
``clk`` registers after the stage,  699.0 to 757.0 ps  428.6 to 520.2 ps
SS                                  (58.0)             (91.6)
The same at TT                      not reported       318.3 to 383.0 ps
                                                       (64.7)
The same at FF                      407 to 480 ps      256.8 to 323.1 ps
                                                       (66.4)
Clock net changes along the chains  (before the tree)  2,008
Hop buffers                         not counted        111
Setup before repair, SS             -83 ps, 1,904      -80.4 ps, 1,357
                                    endpoints          endpoints
Setup after repair, SS              +0.03 ps           -0.9 ps, TNS -1.4
                                                       ps
Hold before repair, FF              -85.8 ps, 15,544   -62.9 ps, 2,281
                                    endpoints, -56.7   endpoints, -26.9 ns
                                    ns
Hold after repair, FF               -54.7 ps           +8.8 ps
Hold buffers                        17,459             2,952
Instances                           124,507            128,181
Cell area                           27,153 um2         27,378 um2, 61%
Minutes                             125                87
=================================== ================== ==================

The spread in brackets is that of the clock report (``make cts``, one corner a session, wires estimated from the placement). The spread is wider than in the pass, so the aim of about 40 ps is not met. The insertion delay fell by a third. Setup repair took most of the stage (about 55 minutes for 2,300 iterations), and hold repair about 12.

Two trials ran first, side by side on four threads each, on the placement of the first version of the gate rule (which still timed the leaf gates 150 ps early), with the builder's own clusters. Over the whole of ``clk`` without the trunk the registers spread from 180.1 to 656.0 ps before balancing, and with the trunk from 191.1 to 494.8 ps. Both were stopped during setup repair, the first at -107 ps and the second at -51 ps.

Density
-------

``scripts/density_map.tcl`` on the tree stage's database (north at the top)::

    density_map: 122869 placed cells, 10 x 6 tiles of 26.8 x 27.8 um, north at the top
      y  140.1    24%   54%   45%   58%   63%   56%   58%   63%   53%    5%
      y  112.3    59%   44%   54%   58%   54%   53%   57%   70%   61%    5%
      y   84.5    57%   55%   57%   63%   75%   64%   39%   47%   53%     -
      y   56.7    54%   55%   55%   60%   74%   79%   48%   55%   65%     -
      y   28.9    56%   55%   57%   60%   55%   53%   58%   52%   58%     -
      y    1.1    45%   42%   55%   60%   61%   62%   57%   41%   32%    7%
    density_map: 51.7% of the free core area over all tiles

In the pass, tiles reached 65 to 86% after the tree. Here five tiles are at 65% or over, the densest two (74 to 79%) in the channel between the metadata ways, which holds the clock root, the root gates and the balancing buffers that the trunk's branches take at their heads. The north-east and south-east corners and the strip east of the hold macros stay under 10%.

Global routing
--------------

``make grt THREADS=12`` on the tree stage's database held back 0.65, 0.5 and 0.3 of M2, M3 and M4 (the change made after the pass), which leaves 31%, 49% and 67% of their tracks. The first routing left overflow, and after 27 of the router's 50 extra iterations, about 70 minutes, it had not removed it. A second run with 0.55, 0.4 and 0.2 (``flow/grt.tcl`` by hand in a clone, six threads) had reached iteration 29 without removing it either. Both were stopped. A third, with the pass's 0.45, 0.3 and 0.15, routed without overflow after 12 extra iterations (the pass needed four), and those figures are now the flow's::

    M2              619027        352305           56.91%             0 /  0 /  0
    M3             1109300        580728           52.35%             0 /  0 /  0
    M4             1037967        498066           47.98%             0 /  0 /  0
    M5             1135967        376609           33.15%             0 /  0 /  0
    M6              847812        268741           31.70%             0 /  0 /  0
    M7              909440        106548           11.72%             0 /  0 /  0
    Total          5659513       2182997           38.57%             0 /  0 /  0

The repair round that follows (``repair_design`` and timing repair on global-route parasitics, in an incremental routing session) had not printed the first progress line of ``repair_design`` after 45 minutes on one busy thread, where after placement the same command prints one every 10,200 nets within a minute or two. No timing at global route and no detailed routing are recorded here.

The router takes the non-default rule off clock nets to ease congestion (``GRT-0273``), first on the nets of the split leaf gates and on ``clk_pred``, which points at the clock nets around the root and the dense channel between the metadata ways (74 to 79% above).
