Full pass on the frozen RTL
===========================

The RTL of commit 0738087, which later commits leave unchanged and which is now frozen, was taken through every stage with ``make`` on twelve threads (ten through scan stitching), on the flow of commit 3f4417c. Timing is at SS for setup and at FF for hold, with wires estimated from the placement up to the clock tree and from global routing after it.

Front end
---------

================= ======= ======== ========= ========== ============ ========
Stage             Minutes WNS, ps  TNS, ns   Hold, ps   Instances    Area,
                                                                     um2
================= ======= ======== ========= ========== ============ ========
synthesis         4                                     87,658 cells 22,095
floorplan and     3                                                  23,592
power grid
placement         26      +1.4     0.0       +18.3      100,873      24,668
scan chains       2       -15.2    -0.26     +18.3
================= ======= ======== ========= ========== ============ ========

Scan stitching made 16 chains of 1,061 flops, with two lockup latches around the 78 flops on ``reg_clk``. The floorplan gave a die of 270.432 x 169.020 um (core 268.272 x 166.860 um) at 52.7% starting utilization, with the return column 93.9 um wide. Before the clock tree the clocks are ideal and hold is at SS.

Clock tree
----------

The tree as built missed setup by 352 ps (TNS -143 ns over 1,974 endpoints), at the leaf clock gates' enables as runs/2026-12-21-clock-tree.rst describes. Setup repair after the tree took about 40 minutes to reach -71 ps. Hold repair, with the scan enable free, started from 17,291 failing endpoints at -178 ps and stopped at its budget of 6,303 buffers (RSZ-0060). The stage's first run stopped on that error; it is now caught, and the second run is the one reported here::

    cts: setup WNS -75.8 ps, TNS -187.8 ps (SS), hold WNS -134.0 ps (FF), -150.2 ps (SS)
    cts: 111310 instances
    Design area 25933 um^2 58% utilization.

The project's clock report gives:

============ ========== ================ ================ ===========
Clock        Corner     Insertion, ps    Spread, ps       SRAM pins,
                        (min to max)                      ps
============ ========== ================ ================ ===========
``clk``      SS         600.6 to 793.6   193.0            597 to 776
``clk``      FF         349.4 to 501.2   151.8
``reg_clk``  SS         160.1 to 182.1   22.1
============ ========== ================ ================ ===========

Global routing
--------------

Global routing left no overflow and no antenna violation (M2 48.8% and M3 49.0% used). The repair round at global route was switched off for this pass::

    grt: setup WNS -135.6 ps, TNS -25342.0 ps (SS), hold WNS -122.6 ps (FF), -137.9 ps (SS)

The electrical report lists 235 max-slew violations, up to 53 ps over the 320 ps limit, and no capacitance or fanout violation. No repair at this stage took them up.

Detailed routing
----------------

The first iteration of detailed routing took 98 minutes on twelve threads and peaked at 37 GB. It left 45,784 violations::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    863      0    938      0     72      0     17      0
    EOL                  0      0   2336      0    522      0    457      0    103      0     14      0      1
    Metal Spacing      210      0    996      0   2777      0   2107      0    620      0     75      0      2
    Recheck             13      0   4848      0   3275      0   1208      0    273      0     23      0      1
    Short                0      1   2735     89   1002     54   1663    116    660      7    151      2      1
    eolKeepOut           0      0  13128      0   1737      0   2210      0    426      0     48      0      3

The second iteration had not reached 10% after ten minutes, so the run could not have ended within the working session and was stopped. The route stage was then run again with ``ROUTE_END_ITERATION=1`` on fifteen threads, meant to stop after the first iteration and pass its violations to sign-off, so that a routed database and GDS would exist however dirty. The first iteration took 74 minutes and gave the same 45,784 violations, but the router counts the end iteration inclusively and went on into the second, which again had not reached 10% after thirteen minutes. That run was stopped too, for lack of time, so no routed database, GDS or sign-off run exists for this RTL yet. ``ROUTE_END_ITERATION=0`` should stop after the first iteration; it has not been run.

Next
----

The violations lie on every layer, with most on M2 (13,128 end-of-line keep-out and 4,848 recheck), and where they cluster has not been looked at yet. The next pass keeps the same RTL and takes the flow of commit 3d5621c, whose trials showed fewer hold misses after the tree, together with the scan order by clock net, which cut the FF hold misses on scan inputs from 5,674 to 596 on this placement. A run of that flow on the same RTL, on three threads, reached the clock tree's setup repair: the balanced tree started at -222 ps (TNS -122 ns over 1,904 endpoints), and repair had reached -24.0 ps (TNS -2.0 ns) after 1,164 iterations, where the full pass's repair had stopped at -71 ps on a leaf gate's enable. It was stopped there to give detailed routing all the cores, so its hold repair and global routing were not reached. Detailed routing there is expected to need more than three hours and must start early in a session.
