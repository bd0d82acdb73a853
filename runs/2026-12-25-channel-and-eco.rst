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

Round 1 with room made
----------------------

The floorplan, grid, placement and scan stages ran again on ten threads with the flow files of commit 81db6fc (``make scan THREADS=10``), after the trials had overwritten them, and repeated the layout's figures to the digit: placement -73.7 ps and TNS -36,773.6 ps, scan stitching -85.3 ps and -49,464.3 ps, and a scan netlist and chain file of the same size to the byte. The tree stage's stamp was written again for that scan database by hand, without running the stage, so that the tree, global routing and detailed routing of runs/2026-12-24-rtl-repairs.rst stand.

``make eco THREADS=12 ECO_ROUNDS=1`` on commit 086a3aa (02:31 to 04:33) ran every step again, since the step script had changed. Round 0's extraction repeated its figures. Round 1's repair moved the 134 cells beside the 11 violations, as in the scratch session, and changed 289 cells in all, with 811 nets to route again. Its detailed routing stopped on the same two scan enable pins without an access point as before, routed their nets again, and then took 1 hour 12 minutes in the router (peak 43.9 GB) for these counts:

========= ========== ========= ========== ========= ==========
Iteration Violations Iteration Violations Iteration Violations
========= ========== ========= ========== ========= ==========
0         21,805     5         5,974      10        5,624
1         8,129      6         5,820      11        5,574
2         7,126      7         5,768      12        5,524
3         6,248      8         5,740
4         6,057      9         5,624
========= ========== ========= ========== ========= ==========

Extracted, round 1 gave setup WNS -16.6 ps and TNS -1.55 ns at SS, hold -0.3 ps at FF and +11.8 ps at SS, against -48.9 ps, -4.41 ns, -4.7 ps and +11.5 ps on the routing it started from. Its 5,524 violations lie mostly on M4 to M7, and 3,704 of them in three tiles of the die, over the east half of the channel and the east ways ``u_way1`` and ``u_way3`` (``python3 scripts/drc_map.py build/flow/reports/7_eco_1_drc.rpt 10 6``, columns from x 0.2 um in steps of 25.9 um, rows from y 0.3 um in steps of 27.9 um)::

    M6     Short                           1003
    M5     Lef58EolKeepOut                  812
    M4     Lef58EolKeepOut                  561
    M6     Lef58EolKeepOut                  508
    M5     Short                            481
    ...
      y   139.7      0      1      6     45     33      2      0      1      0      0
      y   111.8     25    101    179     38     37    103      5      2      1      0
      y    83.9      0      6     29     36    143    900      0      0     20      0
      y    56.0      1     28     42    121    462   2091     77      2     35      0
      y    28.2      4      5      9     40    103    713     12      3      0      0
      y     0.3      2      0      0      0      5     26      8     13      4      5

Where the ways' pin nets leave the channel, on M4 in the channel and on M5 to M7 over the east ways (the macros obstruct M1 to M4), the routing has little room. The route stage's router needed 22 iterations and over three hours to reach its 11 violations there, converging slowly from its fourth iteration (where its violations lay before the last iteration was not written), and the ECO round's router, which worked over the whole die again with its iterations capped at 12, came nowhere near. Round 1 is therefore not kept. The ECO driver now ends the stage on the round before whenever a round's routing leaves more violations than the routing it started from; run again (``make eco THREADS=12 ECO_ROUNDS=1``, every step taken from its earlier run), it wrote round 0's database, the routing of runs/2026-12-24-rtl-repairs.rst, as ``7_eco.odb``. The recorded sign-off of commit 92078ab therefore stands for this layout, and no new sign-off run was made.

Global routing with less room over the ways, tried
--------------------------------------------------

Scratch sessions on ``6_grt.odb`` of runs/2026-12-24-rtl-repairs.rst cleared its guides and routed it globally again (four threads each), with the stage's layer adjustments and, in two of them, ``set_global_routing_region_adjustment`` over the four ways (x 94.966 to 175.466 um, y 37.44 to 131.58 um) on M4 to M7. Without the region adjustment the routing repeated the stage's: no overflow after 5 extra iterations, with 36.7%, 21.3%, 23.3% and 3.3% of M4 to M7 used over the whole die. With 0.3 over the ways it stopped with GRT-0116 after its 50 extra iterations, at an overflow of 99 (2 on M2, 17 on M3, 8 on M4, 40 on M5, 8 on M6, 24 on M7). Its table also gave M4 and M5 27.0 and 2.1 million resources, against 1.14 and 1.24 million without the adjustment, which a capacity reduction should not do, so how the command scales the region is not understood, and the trial does not show how full that region is. With 0.5 it stopped the same way at an overflow of 491 (95 on M2, 21 on M3, 94 on M4, 32 on M5, 216 on M6, 33 on M7), with the same rise in the M4 and M5 resources. The overflow grows with the adjustment, most on M6 over the ways, but while the table's resources are not understood the figures are read only as a direction.

Not run in this session: a sign-off run, and the global route and detailed routing of a new placement. The tree and global-route stages now run ``repair_design`` with ``scan_en`` and ``scan_mode`` freed, as the ECO stage does (the procedure ``repair_slews`` in ``flow/shift_paths.tcl``); they have not run with it, and the layout above comes from those stages as they were at commit 9af494e. The next layout needs room for the ways' pin nets above the east ways before detailed routing (a global-route capacity adjustment over the ways on M4 to M7, or a wider channel between them), so that the stage's own routing ends clean, and setup margin at global routing for the 48.8 ps by which extraction came out below it, so that the ECO stage has little to route again.
