Gaps at short edges, and room at the channel's north funnel
============================================================

Gaps that sign-off's DRC leaves out
-----------------------------------

The final GDS of the layout of runs/2026-12-25-part-slot-and-wide-channel.rst (the routing itself, as ``make signoff`` left it at commit d985d74) holds two gaps under the kit's 18 nm: on M1 between edges at (121.240, 145.971) and (121.275, 145.971) um, and on M3 between (120.233, 145.243) and (120.418, 142.830) um. Both lie in the box of that routing's 9 router violations (x 120.2 to 121.3, y 141.6 to 146.0 um), among which the router counted two spacings on M1 and two on M3, and which ``signoff/pending`` lists under ``cru:routing:*``. Sign-off's DRC passed that GDS. Its ASAP7 check runs the platform's KLayout deck on 96 of the die's 476 windows of 10 um, and in any window the deck leaves out gaps at short edges:

- M1.S.1, M2.S.1 and M3.S.1 (18 nm when both edges are over 36 nm) keep only the markers that touch no edge of 36 nm or less.
- M1.S.3, M2.S.3 and M3.S.3 (27 nm when both edges are 24 to 36 nm) drop markers that touch an edge under 24 nm or over 36 nm, and M1 has no S.2 (25 nm when one edge is over 36 nm).

A gap at a short edge, such as a wire's end or a jog, therefore reaches none of the deck's spacing rules on M1 to M3. A marker between two long wires is dropped too when its box touches their ends, so two parallel wires of equal length 17 nm apart also pass. The build folder of that layout did not survive to this run, so the check below was not run on its GDS, and the two places and rules above are as reported against that GDS.

``scripts/metal_gaps.py`` (``make metal-gaps``) stands in. It reads the whole final GDS flat, merges the drawing layers of M1, M2 and M3 (19/0, 20/0 and 30/0, the deck's layers) and measures every gap under 18 nm with the projection metric of S.1, between polygons and inside one, whatever the edges' lengths. 18 nm is the least that any spacing rule on those layers allows, so each gap it finds breaks one of them. It fails on any gap, and on a file, a top cell or a layer that it cannot read. It does not replace the rest of the deck: no other rule was run outside sign-off's windows.

``make metal-gaps-bad``, which CI runs, writes three small layouts (``tests/cases/metal_gaps_layout.py``) and passes only when the check passes the layout at exactly 18 nm, finds exactly one gap on M1 and one on M3 in the bad layout (a 35 nm wire end 15 nm from another wire's end, and two 1 um wires 17 nm apart), and refuses the layout without M3. In a scratch run, the platform's deck (``klayout -b -r asap7.lydrc``) gave no marker at all on that bad layout. The check found no gap inside any cell of the ASAP7 R and L cell GDS files (each cell read on its own).

``make ci THREADS=4`` on the work tree of the records' commit, run beside the router, passed ``metal-gaps-bad`` and ``drc-map-bad``, and its sign-off checks (lock, design, bench, coverage, mutants) passed; its synthesis was then killed for want of memory (exit 137), so the CI flow's checks did not run in it.

A soft blockage at the channel's north funnel
---------------------------------------------

The 9 violations of that routing, the 14 of its ECO round 1 with the root gates held, and the 104 of its first ECO round all lay within x 116.7 to 125.7 and y 136.6 to 153.4 um: north of the upper west way (its north edge at y 131.616 um) and of the channel's mouth blockage, where the read table's nets turn into the channel's north mouth, among comparators packed to about 65% under the M5 strap pair at x 120.2 um. ``flow/floorplan.tcl`` now adds a soft placement blockage there, from 6.5 um west to 3 um east of the channel's west edge and from the top of the mouth blockage to 22 um north of the ways (x 116.716 to 126.216, y 137.616 to 153.616 um).

``make grt THREADS=12`` on commit 4dd9b65, which adds it, from an empty build folder (20:00 to 23:07, synthesis on eight threads before it):

================================ ======================== ========================
Stage, at SS                     No funnel blockage       Funnel blockage (this
                                 (c2126d4, ten threads)   run, twelve threads)
================================ ======================== ========================
Placement, WNS and TNS           -59.4 ps, -17.6 ns       -78.7 ps, -38.5 ns
Scan stitching                   -63.1 ps, -24.2 ns       -84.9 ps, -52.9 ns
Tree stage, after repair         -26.4 ps, -3.9 ns        -106.5 ps, -82.6 ns
Hold at FF, tree stage           +9.6 ps (4,412 buffers)  +9.6 ps (5,886 buffers)
Global route, first              -28.9 ps, -0.8 ns        -95.0 ps, -32.4 ns
Global route, after repair       +7.8 ps, 0.0 ns          +4.1 ps, 0.0 ns
Hold at FF, global route         +9.7 ps                  +8.0 ps
Overflow                         0                        0
================================ ======================== ========================

The thread count differs from the run it is compared with, which alone changes placement, so the table does not separate the blockage's share. The worst placed path runs from ``nt_valid``'s register through the read table's comparators (XOR2, AND4 and AND5 cells at x 113 to 115 um, just west of the blockage) to ``u_read_table.state_q``; after the tree the worst endpoints were ``u_metadata.fill_word`` bits, whose paths pass the read table's logic at x 96 to 105 um before they cross to the lower east way. The tree stage's repair ended at -106.5 ps after about 1,700 iterations, where the last layout's had reached -26.4 ps, and the global-route repair brought the design to +4.1 ps of its 20 ps margin with no overflow.

At global route the blockage holds 83 cells, 5.9% of its area, against 57.4% in the 16.7 um west of it and 62.0% east of it (a scratch OpenROAD session on ``6_grt.odb``). The global route's table gives M2 at 45.7% and M3 at 40.4% of their resources, M4 33.6%, M5 16.9%, M6 34.1% and M7 16.6%, 1,461,222 um of wire in all.

Detailed routing, not finished
------------------------------

``make route THREADS=12`` on commit 4dd9b65 started at 23:12 on that global route. Its violation counts by iteration, beside the last layout's as its record gives them (runs/2026-12-25-part-slot-and-wide-channel.rst):

==================== ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= =========
Iteration            0         1         2         3         4         5         6         7         8         9         10        11        12
==================== ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= =========
No funnel blockage   67,874    21,058    not kept  2,918     not kept  959       not kept  not kept  not kept  not kept  245       198       122
Funnel blockage      63,968    19,421    17,584    3,212     1,824     1,569     1,396     1,203     1,050     901       626       393       336
==================== ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= =========

Iterations 0 to 3 took 34, 41, 31 and 21 minutes at up to 40.2 GB by the router's own count, and iterations 4 to 12 took 5 to about 20 minutes each. The last layout ended with 9 violations after iteration 22; this routing falls more slowly from iteration 5 on, with 336 after iteration 12 against 122. The router writes its report of violations only at its end, so where the 336 lie has not been read. The routing had not finished when this record was written, so it has no final GDS yet, and ``make metal-gaps`` has not run on a layout of this floorplan.

Next: the routing's end, its violations by place (``make drc-map``), and, if the funnel is clean, the final GDS with ``make metal-gaps`` and sign-off's routing and DRC checks on it. The placement carries 5,886 hold buffers from the tree stage, against 4,412 on the last layout, and 63% utilization at global route.
