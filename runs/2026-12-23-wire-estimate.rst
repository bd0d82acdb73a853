Wire estimate matched to global routing, earlier launch clocks
===============================================================

Commits of the flow: 4a57f3e for the global route of the tree of runs/2026-12-23-stacked-gap.rst; c705a9c for the rebuild's placement and tree stage (their inputs are the same at c5f4af7); 0f20dbe for its first global route and c5f4af7 for its second. Thread counts: 14 for the global route of 4a57f3e, 10 for the rebuild, 4 for the scratch trials.

Global route of the tree stage's database
------------------------------------------

The global-route stage of runs/2026-12-23-stacked-gap.rst had not ended when that session stopped. Its setup repair had worked the total negative slack of every violating endpoint (``setup_repair_tns`` 100): the worst slack was at -87.5 ps by its 360th iteration and at -86.1 ps after 3,370, an hour later. Commit 4a57f3e gives global routing a share of its own (``grt_repair_tns``, 20%), and the stage ran again on the same tree stage's database (``make grt THREADS=14``, 12:46 to 14:33)::

    grt: non-default rules taken off 592 nets
    grt: 8 SRAM clock pins buffered
    clock leaves: 14 nets with a clock pin over 60.0 ps, 2 clock gates sized up, 17 buffers added
    grt: overflow 0
    grt: first route: setup WNS -235.5 ps, TNS -104425.2 ps (SS), hold WNS -41.4 ps (FF)
    [INFO RSZ-0099] Repairing 279 out of 1398 (20.00%) violating endpoints...
    [INFO RSZ-0046] Found 906 endpoints with hold violations.
    [INFO GRT-0009] rerouting 5173 nets.
    grt: overflow 0
    grt: setup WNS -135.8 ps, TNS -48327.6 ps (SS), hold WNS -0.4 ps (FF), 9.4 ps (SS)
    Design area 28128 um^2 63% utilization.

The setup repair again reached -87.5 ps, on ``u_return.pick_entry[0]``; hold repair, legalization and the routing of the 5,173 changed nets then lost 48 ps. The worst path at the end (``6_grt_setup.rpt``) runs from ``nt_addr[30]`` into ``u_read_table.state_q[14][3]``: its launch clock arrives at 540.8 ps and its capture clock at 436.2 ps. The launch clock passes ``clkbuf_leaf_3_clk_free`` (91.3 ps into 29 fF) and ``clock_leaf_238419``, one of the buffers that ``flow/clock_leaves.tcl`` puts over a slow leaf's far sinks (48.8 ps): that mend adds a buffer's delay to the sinks it moves. The data path holds ``place23767``, a BUFx12f whose input slew is 344 ps and whose delay is 174.1 ps. 26 pins were over the 320 ps slew limit at SS at the end, worst 448.4 ps, which the repair's first ``repair_design`` had cleared: setup and hold repair made them.

This global route was outside the entry condition of detailed routing. Its detailed routing was started on six threads beside the rebuild below, only to read the routing of the stacked macros' gap and the clock slews on routed wires.

Wire estimate against global routing
------------------------------------

The tree stage and placement repair on wires estimated at 1.1 times the platform's figures (``flow/wire_rc.tcl``), a factor set against global routing with the platform's own resistance and capacitance. Global-route parasitics have since been scaled by 1.13 to match extraction (C-13), and the estimate was not moved with them. A scratch session on the tree stage's database (``5_cts.odb`` of runs/2026-12-23-stacked-gap.rst) timed it at SS with the estimate at several factors:

========== ============ ============ ===============
Factor     Setup WNS    TNS          Hold WNS at FF
========== ============ ============ ===============
1.1        -63.4 ps     -9.4 ns      -13.8 ps
1.2        -111.6 ps    -46.4 ns     -22.1 ps
1.25       -136.7 ps    -81.0 ns     -27.1 ps
========== ============ ============ ===============

Its first global route gave -235.5 ps and -104.4 ns. Placement and the tree stage had repaired against about a tenth of the total negative slack that routing then showed. Commit 8bc28e0 sets the factor to 1.25, about 1.1 times 1.13. The worst path of every row is the input port path from ``rr_valid`` into ``en_table_q``; the worst global-route paths are between registers, so the factor is matched on the total.

Earlier launch clocks
---------------------

Grouped by the register that launches them, the endpoints within 20 ps of a setup miss on the tree stage's estimate (1.1) come mostly from a few registers: 390 of 535 from ``ret_entry[4]`` (the returning read's entry index, which the read table decodes for each of its 64 entries), 53 from ``nt_valid``, 38 from ``nt_addr[24]``, 18 from ``result_entry[5]``. ``ret_entry[4]`` was clocked at 476.5 ps, behind a split leaf gate and two balancing buffers after it, and the read-table registers that capture its paths at about 434 ps. Its own inputs had 208.2 ps of setup slack.

``flow/launch_skew.tcl`` clocks such a register earlier: one that launches at least five violating endpoints, with setup slack at its own inputs, gets a clock buffer of its own fed from a net further up its branch of the tree. The walk up the branch passes buffers only, so no register leaves its clock gate, and no register is clocked earlier than 30 ps before the mean arrival of its clock's registers, since the clocks check holds registers on port paths within 5% of the period or 30 ps of that mean on this kit and the flow takes the tighter reading. Two trials (both with 45 ps) in scratch sessions on the tree stage's database:

- estimate at 1.1, buffer among its registers: 5 registers under 4 buffers. ``ret_entry[4]`` and ``ret_entry[5]`` came 20.9 ps earlier, but the buffer's branch loaded the balancing chain that it hangs from, and the leaf's other four ``ret_entry`` registers came 11.4 ps later; TNS went from -9.4 to -10.1 ns.
- estimate at 1.25, buffer beside the driver of the net it hangs from: 20 registers under 13 buffers; TNS from -81.0 to -75.3 ns, hold at FF from -27.1 to -33.5 ps (for hold repair). The registers came 40 to 69 ps after the arrival at their tap net, which the walk now reckons at 60 ps.

A third trial ran it on the global route of commit 4a57f3e, inside an incremental routing session as the repair does, with the walk at 60 ps and the window at 30 ps: 10 registers under 5 buffers (``nt_addr[30]``, ``nt_addr[28]``, ``nt_addr[14]`` and ``nt_addr[29]`` on one, ``ret_entry[4]``, ``ret_entry[3]`` and ``ret_meta`` on another). With the new buffers' nets estimated, setup went from -135.8 to -85.8 ps and TNS from -48.2 to -37.8 ns at SS, hold at FF from -0.4 to -25.6 ps, before any repair. The incremental routing after it stopped with congestion (GRT-0116), and the first start of that trial stopped on a floating-point exception in the detailed placer inside ``insert_buffer``, as the placer did not yet hold the rows.

The global-route stage therefore runs it before its first routing, on the placement's wire estimate at 1.25, after the detailed placer has taken the rows (``advance_launch`` in ``flow/config_route.tcl``), and it repairs slews once more after hold repair.

Rebuild from placement
----------------------

``make grt THREADS=10`` in a second checkout at commit c705a9c, with synthesis, floorplan and power grid taken from this build (their inputs are unchanged).

Placement (43 minutes) ended at setup WNS -68.1 ps and TNS -37.8 ns at SS on the new estimate, with 123,801 instances and 60% utilization, against -90.3 ps and -43.2 ns on the old estimate (122,258 instances). Scan stitching left -76.7 ps and -50.7 ns.

The tree stage (14:12 to 15:57) ended at setup WNS -83.9 ps and TNS -36.8 ns at SS on the new estimate, hold +9.0 ps at FF and +13.1 ps at SS, with 4,371 hold buffers, 132,735 instances and 63% utilization. Balancing added 1,017 and 1,128 buffers in its two passes. Its setup repair worked 2,216 violating endpoints for about 80 minutes. The ``clk`` registers are clocked 431.2 to 521.9 ps after the pin at SS (mean 479.2, spread 90.7 ps) and 253.4 to 317.8 ps at FF (spread 64.4 ps).

The global-route stage of commit 0f20dbe then (``make grt``, from 15:57)::

    grt: non-default rules taken off 560 nets
    grt: 8 SRAM clock pins buffered
    clock leaves: 20 nets with a clock pin over 60.0 ps, 0 clock gates sized up, 25 buffers added
    grt: 3 registers clocked earlier through 3 new clock buffers
    grt: overflow 0
    grt: first route: setup WNS -192.7 ps, TNS -95919.9 ps (SS), hold WNS -42.4 ps (FF)

After the tree's repair on the new estimate only three registers launched five misses or more on it. The first route is 42.8 ps and 8.5 ns better than that of the old tree (-235.5 ps, -104.4 ns), but its TNS is still 2.6 times the tree stage's own figure on the new estimate: the paths that repair fixed on estimated wires come out slower on routes.

The detailed routing of the global route of commit 4a57f3e, started on six threads beside this rebuild, was stopped after 1 h 20 min while still in its first iteration (36.5 GB), to free memory for the global-route trials below.

Global routing of critical nets on low-resistance layers
--------------------------------------------------------

The worst paths on global routes were slower than on the estimate by far more than their wire lengths explain: a BUFx12f on the worst path of commit 4a57f3e took 174.1 ps. The router's layer assignment puts a net wherever capacity allows, and M2 and M3 have several times the resistance of the layers above. Two scratch runs of the global-route stage up to its first route, on the rebuild's tree stage database with the flow of commit 0f20dbe, four threads each:

================================================== ============ ============ ============== =========
Options of ``global_route``                        Setup WNS    TNS          Hold WNS at FF Overflow
================================================== ============ ============ ============== =========
none (as the flow)                                 -192.7 ps    -95.9 ns     -42.4 ps       0
``-critical_nets_percentage 10 -resistance_aware`` -40.9 ps     -6.5 ns      -31.9 ps       0
================================================== ============ ============ ============== =========

The first equals the stage's own first route on ten threads. The worst path with the options ends at ``u_read_table.wait_owner_q[32][2]``. Commit c5f4af7 gives every global routing these options (``grt_options`` in ``flow/config_route.tcl``), the incremental sessions of the repair and of the ECO stage too, since each call of ``global_route`` sets them again. The first run of the stage with the old options was stopped in its hold repair.

The global-route stage of commit c5f4af7 (``make grt THREADS=10``, 16:40 to 17:11)::

    grt: non-default rules taken off 560 nets
    grt: 8 SRAM clock pins buffered
    grt: 3 registers clocked earlier through 3 new clock buffers
    grt: overflow 0
    grt: first route: setup WNS -40.9 ps, TNS -6536.1 ps (SS), hold WNS -31.9 ps (FF)
    [INFO RSZ-0099] Repairing 100 out of 504 (20.00%) violating endpoints...
    [INFO RSZ-0046] Found 273 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 287 hold buffers.
    grt: overflow 0
    grt: 0 nets break the antenna rules
    grt: setup WNS 0.2 ps, TNS 0.0 ps (SS), hold WNS 8.1 ps (FF), 15.3 ps (SS)
    Design area 28086 um^2 63% utilization.

This is inside the entry condition of detailed routing (setup within about 20 ps at SS, hold within about 10 ps at FF, no overflow). Four pins stay over the 320 ps slew limit at SS: the scan-enable input of ``clone_1__192645__split1`` (351.7 ps) and three ``scan_out_driver`` outputs (up to 336.3 ps), left to the ECO stage's ``repair_design``. Detailed routing of this global route (``make route THREADS=10``) started at 17:12. Its first iteration left 63,144 violations after 35 minutes, at a peak of 38.8 GB (72,465 on the routing of runs/2026-12-23-routing-and-eco.rst); the next iterations left 17,606, 14,860, 2,166, 826, 386, 134 and 82 (iteration 7, at 20:11, 3 hours in). The later iterations had not run when this record was written.

runs/grt-critical-nets.png is this global route (``make picture PICTURE_ODB=build/flow/6_grt.odb``, 127,766 cells and 8 macros): standard cells in grey, clock buffers and clock gates in orange, macros outlined. Black areas east of the metadata ways, in the north-east corner and south of the hold macros hold no standard cells; clock cells are densest in the south-west and in the channel between the metadata ways.

