A blockage under the strap pair at the channel's north mouth
=============================================================

A narrower blockage
-------------------

The soft blockage of runs/2026-12-26-short-gaps-and-funnel.rst covered 9.5 by 16 um at the channel's north funnel, including the read table's comparators west of the M5 strap pair at x 120.2 um. That layout's placement and tree stage missed timing by more than the last layout's, and its detailed routing had 336 violations after iteration 12 against 122; it was stopped at the session's end before its last iteration. The violations of the last layout that routed to its end, and the two gaps under 18 nm in its GDS, lay among that strap pair's via stacks and just east of them (x 120.2 to 121.3 um). Commit 338db76 narrows the blockage to that span: from 4.0 to 1.2 um west of the channel's west edge and from the top of the mouth's own blockage to 18 um north of the ways, x 119.216 to 122.016 and y 137.616 to 149.616 um, so that the comparators west of it keep their room. The floorplan prints the box.

From synthesis to global routing
--------------------------------

The build folder of the last session did not survive, so this was a full rebuild: ``make synth THREADS=8`` (106,275 cells, as for commit c2126d4; synthesis reads no thread count), then ``make grt THREADS=10``, the thread count of the layout of commit c2126d4, so that the two differ only in the blockage.

The thread count is that of commit c2126d4's run, so the table's first and last columns differ only in the blockage (and in the global-route stage's second session below); the funnel's run was on twelve threads, which alone changes placement:

================================ ======================== ======================== ========================
Stage, at SS                     No blockage (c2126d4,    Funnel blockage          Strap-pair blockage
                                 ten threads)             (4dd9b65, twelve)        (this run, ten threads)
================================ ======================== ======================== ========================
Placement, WNS and TNS           -59.4 ps, -17.6 ns       -78.7 ps, -38.5 ns       -130.1 ps, -70.3 ns
Scan stitching                   -63.1 ps, -24.2 ns       -84.9 ps, -52.9 ns       -119.2 ps, -79.8 ns
Tree stage, after repair         -26.4 ps, -3.9 ns        -106.5 ps, -82.6 ns      -96.2 ps, -90.9 ns
Hold at FF, tree stage           +9.6 ps (4,412 buffers)  +9.6 ps (5,886 buffers)  +9.8 ps (4,927 buffers)
Global route, first              -28.9 ps, -0.8 ns        -95.0 ps, -32.4 ns       -88.8 ps, -24.9 ns
Global route, after repair       +7.8 ps, 0.0 ns          +4.1 ps, 0.0 ns          -2.4 ps, -0.004 ns
Hold at FF, global route         +9.7 ps                  +8.0 ps                  +10.0 ps
Overflow                         0                        0                        0
================================ ======================== ======================== ========================

Placement took 03:55 to 04:29 and the tree stage 04:30 to 04:56.

At placement the blockage held 43 cells, 9.8% of its area, against 49.5% in the 3 um west of it and 40.4% in the 1.2 um between it and the channel's west edge (a scratch OpenROAD session on ``4_place.odb``). The worst placed path runs from ``u_read_table.state_q[31][0]`` at x 186 um across the die to ``u_read_table.free_q[5]`` at x 3 um, through an ``INVx1`` that drives 33.7 fF at a slew of 432 ps; the placer had put that read-table entry at the die's east side, far from the blockage.

The first ``make grt`` on commit 338db76 stopped in the setup repair at global route, after about 365 of its iterations (worst slack -88.8 ps at the first route, -8.3 ps at iteration 360), with the router's incremental update failing on an ordinary two-pin net, ``net20378`` (a BUFx6f at x 48.6, y 137.7 um driving an OR5x1 at x 96.7, y 136.6 um)::

  [ERROR GRT-0183] Net net20378: heap underflow during 3D maze routing.
  Error: grt.tcl, 174 GRT-0183

Commit bb06d59 caught that stop inside the session and routed every net again there; that routing crashed in the router's maze search (an assertion in ``mazeRouteMSMDOrder3D``, signal 6). Commit b1e3258 instead writes the cells that the repair had changed by then to ``6_grt_setup_stop.odb`` and ends the session, and ``make grt`` starts a second session (``GRT_RESUME=1``, log ``6_grt_resume.log``) from that database. It routes every net afresh, repairs setup again from there, and goes on with hold repair, the second slew repair and the incremental routing of the repaired nets as before; a second stop ends the stage. The first session stopped at the same place again (06:15), and the second session's fresh route gave::

  grt: first route: setup WNS -22.6 ps, TNS -3575.3 ps (SS), hold WNS -39.7 ps (FF)

The second session's setup repair took the design from -22.6 ps to -2.4 ps (TNS -3.8 ps), short of its 20 ps margin, by 1,596 resizings (1,390 of them in threshold voltage) and 57 buffers; hold repair added 222 buffers, and the stage ended at 06:47 with no overflow::

  grt: overflow 0
  grt: 0 nets break the antenna rules
  grt: setup WNS -2.4 ps, TNS -3.8 ps (SS), hold WNS 10.0 ps (FF), 23.8 ps (SS)

The design takes 27,933 um2 (62%). The global route's table gives M2 at 46.9% and M3 at 43.3% of their resources, M4 34.9%, M5 19.1%, M6 32.1% and M7 10.8%, 1,474,456 um of wire in all. The blockage holds 46 cells, 12.1% of its area, against 54.0% in the 3 um west of it and 40.6% in the 1.2 um east of it (scratch session on ``6_grt.odb``).

Detailed routing
----------------

``make route THREADS=12`` on commit b1e3258 (06:48 to 08:40) took 1 hour 46 minutes in the router at a peak of 43.8 GB and left 6 violations after iteration 22. Its counts by iteration, beside the last finished layout's (runs/2026-12-25-part-slot-and-wide-channel.rst, same thread count):

==================== ====== ====== ====== ====== ====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Iteration            0      1      2      3      4      5    6    7    8    9    10   11   12   13   14   15   16   17   18   19   20   21   22
==================== ====== ====== ====== ====== ====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
No blockage          67,874 21,058 --     2,918  --     959  --   --   --   --   245  198  122  103  --   69   --   --   --   --   26   --   9
Strap-pair blockage  67,499 20,600 18,805 2,721  1,026  667  446  301  241  208  71   57   34   31   29   27   27   33   24   20   17   17   6
==================== ====== ====== ====== ====== ====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

(-- marks a count that the last layout's record does not give.) ``make drc-map`` on its report::

  6 violations
    M2     Short                              4
    M4     Short                              1
    M3     Metal Spacing                      1

None is left under the strap pair at x 120.2 um. All six lie at the next M5 strap pair to the east, 5.4 um on, within x 125.56 to 125.81 and y 145.6 to 151.1 um: north of the channel's mouth blockage, inside the channel's width (its west edge is at x 123.216 um). Four are shorts on M2 between signal nets, one a short on M4 between signal nets, and one an M3 spacing of 15 nm between ``_007144_`` and ``VSS`` at (125.625, 149.563) to (125.640, 149.597) um. In the global route, cells take 69.8% of the area within 1.1 um of that pair (x 124.6 to 126.8, y 144.6 to 151.6 um), against 53.6% west of it to the blockage and 61.3% in the 2.8 um east of it: the cells kept out from under the first pair packed beside the second.

runs/route-strap-pair.png is this routing (``make picture``, 127,953 cells and 8 macros), drawn as runs/route-wide-channel.png is. The blockage shows as a small gap at the north-west corner of the channel's mouth.

The final GDS
-------------

``make gds THREADS=14 ECO_ROUNDS=0`` (08:41 to 08:59) ran the ECO stage's round 0, which extracts the routing and repairs nothing, and the finish stage. Round 0 gave, extracted::

  eco: round 0, setup WNS -68.6 ps, TNS -1825.7 ps (SS), hold WNS -18.3 ps (FF), -0.6 ps (SS), extracted

The worst setup path starts at the replay choice ``rp_entry[4]`` and ends at ``i1_addr[29]``, as on the last layout (-50.4 ps there), and the next at ``u_read_table.state_q[31][3]`` (-43.1 ps). The global-route repair had ended at -2.4 ps rather than at its 20 ps margin, and extraction took about 66 ps more off the worst path, as on the last layout. The finish stage's own report, on its own extraction after the fillers (one parasitics file, read for both corners), gave::

  finish: setup WNS -68.6 ps, TNS -1825.7 ps (SS), hold WNS -5.4 ps (FF), 11.6 ps (SS), extracted

The gap check was then run by hand on that GDS, ``$PYTHON_EXE scripts/metal_gaps.py build/flow/8_final.gds build/flow/reports/8_final_metal_gaps.txt 14``, the command of ``make metal-gaps``. A first ``make metal-gaps THREADS=14`` was stopped within a minute: without ``ECO_ROUNDS=0`` on its command line the ECO stage's stamp changed, and make began the ECO rounds again; the GDS was untouched. The check took 3 minutes 8 seconds on the whole GDS (233 MB) and failed, as it should on any gap::

  M1.S: 0 gaps under 18 nm
  M2.S: 0 gaps under 18 nm
  M3.S: 2 gaps under 18 nm
    M3 gap 15.0 nm: (125.640, 149.563)-(125.640, 149.597) to (125.625, 149.597)-(125.625, 149.563) um
    M3 gap 15.0 nm: (125.625, 149.594)-(125.625, 149.566) to (125.640, 149.566)-(125.640, 149.594) um
  metal_gaps: 2 gaps under 18 nm on M1 to M3 in cru of build/flow/8_final.gds

The two gaps under 18 nm of the layout of commit d985d74 (on M1 at 121.240, 145.971 and on M3 at 120.233, 145.243 um) are not in this GDS: nothing under 18 nm is left on M1 or M2 anywhere in it. Its two markers are two pairs of facing edges, 34 and 28 nm long, across one 15 nm gap on M3 at x 125.625 to 125.640 and y 149.56 to 149.60 um, the router's M3 spacing between ``_007144_`` and ``VSS`` at the strap pair at x 125.6 um. The routing's four M2 shorts and its M4 short are overlaps of two nets' metal, which a gap check cannot see; sign-off's routing check and LVS judge those.

``signoff run signoff/cru.toml --only routing,drc -j 14 --out build/signoff_gaps`` (09:06 to 09:26) on this database and GDS ended in SIGNOFF PARTIAL::

  PASS  drc          3 of 3 items passed, 584 s
  OPEN  routing      4 of 8 items passed, 1198 s
          fail rules/Metal_Spacing/M3: 1 ... VSS and _007144_ at 125.632 149.580 um
          fail rules/Short/M2: 4 ...
          fail rules/Short/M4: 1 ... _020531_ and net27378 at 125.667 145.644 um
          fail shorts: 5 shorts ...

Its routing check finds the router's 6 violations and the 5 shorts among them, all open under ``cru:routing:*``. Its DRC passed, as it did on the GDS of commit d985d74, though two of the 96 windows that it drew this time (``window0`` and ``window16`` of ``build/signoff_gaps/drc``) hold both M3 shapes of the 15 nm gap: their marker files have no marker within 0.1 um of it. So the ``tool:`` row ``metal-gaps/short-edges``, tried again with sign-off 1.6d, stands: sign-off's DRC does not report that gap even in a window that holds it, and ``make metal-gaps`` stays in its place.

``make eco THREADS=12 ECO_ROUNDS=1`` was started at 09:23, after the records above had landed, and took round 0 from its earlier run. Round 1's repair moved the 82 cells beside the 6 violations, repaired 12 slew nets with 9 buffers, resized 27 cells for setup, inserted 126 hold buffers, and gave 542 nets to route again with 249 cells added or changed. Its detailed routing stopped three times on a pin without an access point (a scan enable pin of a read-table flop each time) and went on each time with that pin's net routed again; at 10:37 its first iteration had ended with 27,460 violations, against 8,653 to 9,233 in the earlier ECO rounds of runs/2026-12-25-part-slot-and-wide-channel.rst. The session's end stops it before its last iteration, so the round has no result.

Next: an ECO round on this routing for its 6 violations and extracted timing, run to its end, then ``make metal-gaps ECO_ROUNDS=1`` on its GDS. In the placement, the cells that the blockage keeps out packed beside the next strap pair east; so the next floorplan change to judge at placement is a lower density over the funnel's whole width rather than none in one strip.
