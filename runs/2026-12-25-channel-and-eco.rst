Channel blockages tried, and room made at routing violations by ECO
===================================================================

The routing of the repaired RTL (runs/2026-12-24-rtl-repairs.rst) left 11 violations in the centre channel between the lower metadata ways. Two placements with soft blockages in that channel were tried and stopped, because both took placement timing far below the layout that they were to replace. The flow files of the placement stages stay those of that layout, and the ECO stage instead makes room at the routing's violations: standard cells within 1 um of each violation move out of its box before the round's routing.

Where the violations lie
------------------------

Ten of the 11 violations of ``build/flow/reports/7_route_drc.rpt`` lie between x 136.5 and 138.9 um and y 39.6 and 45.1 um, that is 2 to 8 um above the south end of the lower ways (y 37.44 um) and in the east half of the channel (x 128.216 to 142.216 um). The eleventh is a short on M3 between ``net25716`` (116 pins) and VDD at x 136.5, y 88.3 um, beside the root clock gates. The M2 shorts and end-of-line keep-outs join the lower ways' ``rdata`` nets to each other and to the nets of cells placed there (``net22076``, ``net22077``, ``_065210_``, ``_065249_``), so the router failed where the read data leaves the channel among the cells that the placement put at its end.

ECO round 1 on that routing, before this change
-----------------------------------------------

``make eco THREADS=12`` of the last session ran round 1 on that routing with the step script of commit 425c8d0. Its repair changed 155 cells and gave 380 nets to route again: 10 buffers for 14 slew and load violations, 99 hold buffers for 97 endpoints, and the setup repair's resizing. A comparison of its repaired database with the routed one (a scratch OpenROAD session) placed 65 of the new hold buffers in the two lowest rows along the south edge, between x 151 and 262 um and y 2 and 5 um, beside the ``rr_data`` ports. Its detailed routing stopped twice on a scan enable pin without an access point (DRT-1231), routed those nets again as the step does, and then left these counts, when the session ended in its sixth iteration:

========= ========== ======================== ===========================
Iteration Violations Elapsed                  Processor time
========= ========== ======================== ===========================
0         4,725      10 min 5 s               1 h 44 min
1         2,036      10 min 45 s              1 h 51 min
2         1,814      1 min 16 s               9 min 28 s
3         1,571      4 min 45 s               13 min 18 s
4         1,490      5 min 29 s               12 min 42 s
5         1,444      4 min 2 s                9 min 33 s
========= ========== ======================== ===========================

From the third iteration on, under three of the twelve threads were busy, so the counts that held lay in few regions. The report of that routing was not written, so where they lay is not known; the hold buffers along the south edge and the channel's end are the crowded places that the round added to or left.

Blockages in the centre channel, tried
--------------------------------------

Both trials ran ``make grt THREADS=14`` from the floorplan on with one change to ``flow/floorplan.tcl``, and both were stopped before global routing. The layout that they were to replace was placed on ten threads, so the thread count differs too; the rebuild of commit a036bc6 placed on fourteen threads at -90.3 ps and -43.2 ns (runs/2026-12-23-stacked-gap.rst).

================================== ===================== ===================== =====================
Stage, setup at SS                 Mouths only (layout   Whole channel and     12 um into the
                                   of 5b603ca, ten       mouths blocked        channel from each
                                   threads)                                    end, and the mouths
================================== ===================== ===================== =====================
Placement, WNS and TNS             -73.7 ps, -36.8 ns    -180.8 ps, -159.8 ns  -148.6 ps, -178.4 ns
Scan stitching, WNS and TNS        -85.3 ps, -49.5 ns    log not kept          -156.0 ps, -207.6 ns
Tree stage                         -99.1 ps, -99.0 ns    stopped 10 minutes in repair at -211.1 ps,
                                   at its end                                  -408.3 ns after 1,170
                                                                               iterations, stopped
================================== ===================== ===================== =====================

In both trials the worst placed paths end at the fill words of ``u_metadata`` (``fill_word[233]`` and ``fill_word[234]``), whose flops and multiplexers drive the ways' write data pins in the channel. With the whole channel blocked, the worst path ran on two wires of 204 and 240 ps to them. The logic in the channel is on the critical paths, so neither blockage is kept, and the flow's placement files stay those of commit 81db6fc.

Room at the violations, by ECO
------------------------------

The ECO stage's repair step now reads the last routing's report of violations, widens the box of each by ``eco_spread_margin`` (1 um), and makes the boxes placement blockages while the legalizer runs, with every other unchanged cell held in place; the boxes are removed again before the database is written. The moved cells count as changed, so their nets are routed again with the violations' own nets. A violation against an instance's own shapes is left out, as the nets of such violations are. A scratch session on the routed database moved the 134 standard cells within those boxes by at most 4.9 um (369.8 um in all), and the placement check passed.
