Timing on global-route parasitics
=================================

Cause
-----

The tree stage of runs/2026-12-22-clock-tree.rst ended at setup WNS -0.9 ps and TNS -0.0014 ns at SS on wires estimated from the placement. ``flow/grt.tcl`` on that database, with the repair round off and the flow's layer adjustments of commit a934615 (0.45, 0.3 and 0.15 held back on M2, M3 and M4, 0.15 above), routed without overflow after 12 extra iterations and gave, on its own parasitics::

    grt: setup WNS -428.5 ps, TNS -705375.7 ps (SS), hold WNS -142.4 ps (FF), -138.5 ps (SS)

Detailed routing had already started on that database. It was stopped 38 minutes into its first iteration, since the entry condition of the closure plan (setup within about 20 ps and hold within about 10 ps at global route) was far from met.

The worst path, read in ``6_grt_setup.rpt`` and again in a session on the same database with each kind of parasitics, runs from ``nt_addr[26]`` to ``u_read_table.state_q[29][3]``:

- its launch clock arrives at 639.2 ps. On the way, ``clknet_1_0_0_clk_free``, the first level of the free-running branch below ``clock_free``, drives nine loads spread from (18, 13) to (214, 7) and (108, 166) um. Global routing gave it 567.7 um on M4 to M7 and 98.6 fF, and the next buffer's delay with its wire is 248.1 ps;
- ``net20910``, driven by a BUFx6f at (119, 140) um to 16 XOR gates within 105 x 27 um, has 351.7 um of global route and 70.9 fF; with the placement's estimate it has 45.7 fF. The XOR gate's delay with the wire is 340.5 ps on global-route parasitics and 172.3 ps estimated.

``report_clock_latency`` for ``clk`` at SS gave 399.8 to 675.1 ps (skew 275.4 ps) on global-route parasitics and 374.4 to 534.7 ps (160.3 ps) estimated.

The platform's wire estimate, scaled in resistance and capacitance alike (``set_wire_rc -signal`` and ``-clock``), gave on the same database:

========================= ============ ============ ==================
Parasitics                WNS, ps      TNS, ns      ``clk`` latency, ps
========================= ============ ============ ==================
Global route, 0.45/0.3    -428.5       -706.0       399.8 to 675.1
Estimate, x1.0            -0.9         -0.0014      374.4 to 534.7
Estimate, x1.5            -412.7       -968.5       463.7 to 675.3
========================= ============ ============ ==================

So the routed wires of this placement are about 1.4 times the placement's Steiner estimate on the paths that matter, and the tree stage's repair and balancing had both been done on the shorter wires.

Global routing with less capacity held back
-------------------------------------------

The same database was routed globally again with ``flow/grt.tcl`` in scratch folders, two threads each, the repair round off and nothing else changed:

====================================== ========== ========== ============ ======== ============ ============
Held back on M2, M3, M4 (M5 to M7)     WNS, ps    TNS, ns    Hold FF, ps  Overflow Wirelength,  M2, M3 use
                                                                                   m
====================================== ========== ========== ============ ======== ============ ============
0.45, 0.3, 0.15 (0.15), commit a934615 -428.5     -705.4     -142.4       0        1.514        57%, 52%
0.3, 0.2, 0.1 (0.1)                    -195.5     -108.4     -71.1        0        1.457        53%, 50%
0.15, 0.1, 0.05 (0.05)                 -110.3     -44.1      -52.6        0        1.425        49%, 46%
none                                   -89.6      -27.9      -43.5        0        1.400        45%, 42%
====================================== ========== ========== ============ ======== ============ ============

Use is the share of each layer's capacity left after the adjustment. ``-critical_nets_percentage 10`` with 0.3, 0.2 and 0.1 gave the same figures to the tenth of a picosecond as without it.

With 0.3, 0.2 and 0.1 held back, the scaled estimate matched global routing at about 1.15: x1.1 gave -64.8 ps and -40.9 ns, x1.2 gave -144.2 ps and -165.9 ns.

Fix
---

- ``flow/config_route.tcl`` (new, with the settings of the stages after the tree, so that changing them does not redo the tree) holds back 0.15, 0.1 and 0.05 on M2, M3 and M4 and 0.05 above. These keep a little room on the layers that pin access crowds, at 21 ps of WNS against none.
- ``flow/wire_rc.tcl`` (new) scales the platform's estimates by 1.1 for placement, scan stitching, the tree and its repair, so that they see wires nearer to those that routing will give.
- The repair round at global route is on again, outside an incremental routing session: inside one (``global_route -start_incremental``), ``repair_design`` on the tree stage's database had not printed its first progress line after 45 minutes, while outside it, on the same database and global-route parasitics, it took 2.5 minutes (277 buffers, 35 resized). Global routing then runs again from the start. Timing repair there, on the 0.45/0.3 routing, took WNS from -388.5 to -308.8 ps in its first 30 iterations, about 7 minutes on one thread.

ECO stage, first round up to its routing
----------------------------------------

The ECO stage had never run. A copy of ``flow/eco.tcl`` with timers added, with ``-verbose -max_iterations 200`` on its setup repair and with a stop before the round's detailed routing, ran on two threads on the routed database of the sign-off pass (runs/2026-12-21-signoff-pass.rst, one iteration of detailed routing; its report lists 42,064 violations by the stage's own count of ``violation type`` lines):

- extraction of 1,197,491 wires: 241 s;
- ``repair_design``: 37 s, 48 buffers on 33 nets with slew misses;
- setup repair at SS: 4,403 s and 1,277 iterations, so the iteration cap did not bind. WNS went from -129.7 to -33.3 ps and TNS from -41.3 to -1.8 ns, by resizing alone: 1,516 threshold-voltage swaps, 165 larger cells, 11 pin swaps and 2 clones, and no buffer (the resizer warned ``EST-0027``, no estimated parasitics, for the nets it changed);
- hold repair at FF with ``scan_en`` free: 950 endpoints from -56.1 ps, 1,604 hold buffers;
- legalization of the 3,272 new or changed cells, the others held in place: 10.7 um at most;
- 7,116 nets to route again; ``global_route -end_incremental`` took 2 s.

Not run: the round's detailed routing, the extraction after it and the later rounds. The time of the setup repair is the stage's largest cost, so the stage must start close to closure.

Detailed routing with less capacity held back
---------------------------------------------

``flow/route.tcl`` ran on eight threads on the global routing with 0.15, 0.1 and 0.05 held back (the database above, old estimates, no repair at global route), to see how the router meets that guide. Pin access took 11 minutes. The first iteration took 81 minutes, peaked at 38.2 GB and left 71,964 violations, most of them on M2, where the pass's first iteration, on the 0.45/0.3/0.15 guide of its own database, had left 51,840 in 110 minutes on fourteen threads::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    959      0    588      0     61      0      3      0
    EOL                  0      0   4386      0   1400      0    707      0     57      0      7      0      0
    Metal Spacing      226      0   1989      0   4359      0   1250      0    283      0     26      0      0
    Recheck             21      0   6557      0   4430      0   1326      0    290      0     39      0      3
    Short                0      1   8026    335   2605     50   1592     53    465     17    155      4      5
    eolKeepOut           0      0  21432      0   4550      0   3319      0    336      0     51      0      0

The second iteration had reached 30% with 57,394 violations after 36 minutes, which puts it near two hours. The run was stopped there to give the cores to the flow run below. Detailed routing of this design on eight threads therefore takes several hours, and the router's count after its first iterations is the figure to judge a guide by.

Results
-------

The flow of commit 021a1d1 ran from the synthesis, floorplan and grid of runs/2026-12-22-clock-gates.rst, stage scripts by hand in a clone of the work tree on six threads (placement 43 minutes, scan 2, tree 87, global routing with its repair 46). Its stage outputs were then given the stamps that ``make`` writes, and ``make grt`` on that commit finds them up to date.

====================================== ===================== =====================
Stage                                  Previous flow         Commit 021a1d1
                                       (90ee483, a934615)
====================================== ===================== =====================
Placement, estimate                    -0.7 ps (x1.0)        -36.9 ps, TNS -7.8 ns
                                                             (x1.1)
Scan stage, estimate                   -14.8 ps              -49.4 ps, TNS -15.0 ns
Tree stage, estimate                   -0.9 ps               -37.8 ps, TNS -5.0 ns
Tree stage, hold at FF                 +8.8 ps               +9.9 ps
Hold buffers at the tree               2,952                 5,162
Balancing buffers                      870                   1,050
``clk`` registers at SS, estimate      428.6 to 520.2 (91.6) 449.2 to 518.3 (69.1)
The same at TT                         318.3 to 383.0 (64.7) 328.9 to 389.5 (60.6)
The same at FF                         256.8 to 323.1 (66.4) 261.5 to 326.9 (65.4)
Global route, before repair            -428.5 ps, -705 ns    -125.5 ps, -46.3 ns
                                       (not repaired)        (864 endpoints)
Global route, after repair and routing                       -74.4 ps, -23.1 ns;
again                                                        hold -8.3 ps at FF,
                                                             +0.7 ps at SS
Overflow, wirelength                   0, 1.514 m            0, 1.421 m
Instances, area after global route     128,181, 27,378 um2   130,075 at the tree,
                                                             27,655 um2 (62%)
====================================== ===================== =====================

At global route, ``repair_design`` added 25 buffers on 18 nets. Setup repair ran 2,244 iterations and ended at -34.7 ps and TNS -4.8 ns on the first routing (``RSZ-0062``, not every miss repaired): 853 resized cells, 95 buffers inserted and 29 removed, 32 clones and 54 pin swaps. Hold repair found 380 endpoints, the worst at -25.1 ps as it reports them, and added 418 buffers. The second routing then gave the figures in the table. Its worst path, ``pick_entry[2]`` to ``u_metadata.fill_word[59]``, has an AOI221x1 driving 15.9 fF with a 286.4 ps slew (186.5 ps), a net that the second routing made longer than the one repair had seen::

     1   19.6  139.6   61.9  874.6 ^ _123531_/Y (AO22x2_ASAP7_75t_L)
     1   15.9  286.4  186.5 1061.2 v _123532_/Y (AOI221x1_ASAP7_75t_L)
     1    0.8   20.3   92.2 1153.4 v _123548_/Y (AND5x1_ASAP7_75t_L)

The scaled estimate did not bring setup at global route nearer before repair (-125.5 ps against -110.3 ps with the same adjustments on the previous tree), but the spread of ``clk`` at SS fell from 91.6 to 69.1 ps and hold at global route from -52.6 to -8.3 ps at FF. The entry condition of detailed routing is met for hold and not for setup (-74.4 ps against about -20 ps).

Not run: detailed routing of this database, the ECO stage, the finish and sign-off. Next, in order: a second repair at global route on the routing that the first repair left, or repair of the nets that the second routing lengthened, judged at global route; then detailed routing on fourteen threads, started early in a session, since one iteration takes more than an hour.
