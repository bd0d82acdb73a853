Rebuild from an empty build folder, and detailed routing
========================================================

Commit 740e89d, whose flow files equal those of commit c5f4af7. The build folder was empty at the start, so every stage ran from synthesis: ``make grt THREADS=10``, then ``make route THREADS=14``, with nothing else of size running beside them.

Rebuild to global routing
-------------------------

Every stage gave the figures of runs/2026-12-23-wire-estimate.rst to the last digit, so the stages repeat exactly at ten threads, and the earlier run's first stages had been made at that thread count too::

    place: worst setup slack -68.1 ps, total negative slack -37821.5 ps, hold 15.7 ps (ideal clocks)
    scan: worst setup slack -76.7 ps, total negative slack -50737.0 ps, hold 15.7 ps (ideal clocks)
    cts: setup WNS -83.9 ps, TNS -36788.8 ps (SS), hold WNS 9.0 ps (FF), 13.1 ps (SS)
    grt: first route: setup WNS -40.9 ps, TNS -6536.1 ps (SS), hold WNS -31.9 ps (FF)
    [INFO RSZ-0032] Inserted 287 hold buffers.
    grt: setup WNS 0.2 ps, TNS 0.0 ps (SS), hold WNS 8.1 ps (FF), 15.3 ps (SS)

Stage times, from the start of ``make`` and the dates of the stages' databases:

================================= ==============
Stage                             Time
================================= ==============
setup and synthesis               3 min 33 s
floorplan and power grid          1 min 27 s
placement                         27 min 45 s
scan stitching                    1 min 2 s
clock tree and its repair         53 min 41 s
clock reports at three corners    2 min
global routing and its repair     18 min 32 s
all, to ``6_grt.odb``             1 h 47 min 55 s
================================= ==============

The earlier rebuild took 43 minutes for placement and 1 hour 45 minutes for the tree stage, while a detailed routing on six threads and scratch trials ran beside it; alone on the machine the stages take about half as long.

Spread of the tree's clock arrivals
-----------------------------------

A scratch session on this tree stage's database (``5_cts.odb``, SS, wires estimated as the stage does, four threads) took the late arrival at each register clock pin and walked its clock path up to the port. Of the 16,898 ``clk`` registers:

================================ ========= ========= ========= ========= ==============
Branch (root clock gate)         Registers 1st pct.  Median    99th pct. Range
================================ ========= ========= ========= ========= ==============
free-running                     2,686     454.0     473.1     495.6     452.7 to 497.2
``u_gate_table``                 7,880     451.7     476.4     501.7     449.2 to 521.9
``u_gate_tables``                2,528     469.3     486.4     498.9     467.8 to 503.2
``u_gate_ret``                   2,108     432.2     472.8     494.5     431.2 to 496.4
``u_gate_meta``                  1,547     460.2     491.4     514.1     451.5 to 520.7
``u_gate_pred``                  149       480.1     486.5     496.2     478.3 to 496.3
all                              16,898    447.2     479.1     504.4     431.2 to 521.9
================================ ========= ========= ========= ========= ==============

Arrivals are in ps after the ``clk`` pin. 90% of the registers lie within 35.5 ps (460.3 to 495.8 ps), and the medians of the branches lie within 18.6 ps of each other. Every branch has 8 to 14 buffers from the pin to a register, and the 32 registers under most of the split leaf clock gates lie within 10 ps of each other. The spread of 90.7 ps comes from the tails of single branches, a few registers at each end, not from one branch against another. The tree stage's structure (root gates in the centre channel, a distribution under each) is therefore not what keeps the spread over the aim of about 40 ps; the far leaves of the larger branches are.

Detailed routing
----------------

``make route THREADS=14`` (22:33 to 00:01, 1 hour 28 minutes; the router's own time 1 hour 24 minutes, peak 45.2 GB in its second iteration). The counts of violations after each iteration equal those of the detailed routing of the same global route on ten threads (runs/2026-12-23-wire-estimate.rst) as far as that one ran, so the router repeats its result across these thread counts; on ten threads its first iteration had taken 35 minutes and peaked at 38.8 GB, on fourteen 16 minutes and 39.8 GB.

========= ========== ========= ========== ========= ==========
Iteration Violations Iteration Violations Iteration Violations
========= ========== ========= ========== ========= ==========
0         63,144     8         61         16        1
1         17,606     9         46         17        1
2         14,860     10        19         18        1
3         2,166      11        11         19        1
4         826        12        5          20        1
5         386        13        5          21        1
6         134        14        1          22        1
7         82         15        1
========= ========== ========= ========== ========= ==========

::

    route: 1 violations after the last iteration
    route: WARNING 1 routing violations left, see build/flow/reports/7_route_drc.rpt
    route: 0 nets break the antenna rules

    violation type: Metal Spacing
        srcs: net:_079282_ net:VSS
        bbox = (104.0250, 141.4630) - (104.0400, 141.4970) on Layer M3

The one violation left lies between a signal net and a supply rail, on the two-cell net from ``_137631_`` to ``_137632_``, 10 um north of the metadata way ``u_way0``; none lies between the stacked macros, whose gap of two rows (C-12) routed clean, where the routing of runs/2026-12-23-routing-and-eco.rst had left three markers at the abutted macros. Total wire 1,226,077 um and 1,609,874 vias. The ECO stage routes the signal net of the violation again.

runs/route.png is this routing (``make picture PICTURE_ODB=build/flow/7_route.odb``, 127,766 cells and 8 macros): standard cells in grey, clock buffers and clock gates in orange, macros outlined; the stacked macros in the centre and on the east edge stand apart by their gap.

ECO stage
---------

``make eco THREADS=12`` at commit 83c6261 (00:01 to 01:06), each step an OpenROAD session of its own:

======================================= ========= ========== ========== ========== ==========
Step                                    Time      Setup WNS  TNS        Hold FF    Hold SS
======================================= ========= ========== ========== ========== ==========
round 0, extraction of the routing      5 min     -77.0 ps   -844.4 ps  -6.3 ps    -6.4 ps
round 1, repair                         4 min
round 1, detailed routing               49 min
round 1, extraction                     3 min     -18.8 ps   -454.7 ps  +0.7 ps    +5.9 ps
round 2, repair                         stopped
======================================= ========= ========== ========== ========== ==========

Extraction of the routed database gave setup WNS -77.0 ps at SS, but a total of only -0.84 ns over 122 endpoints: global-route parasitics scaled by 1.13 (C-13) and the critical nets on low-resistance layers left far less to the ECO than the routing of runs/2026-12-23-routing-and-eco.rst, which came out at -156.8 ps and -69.8 ns. Round 1's repair fixed 27 slew violations (4 resized, 17 buffers), took setup on the extracted parasitics of the unchanged nets to +0.014 ns (32 resized, 23 of them to a faster threshold voltage, 7 pin swaps, 1 clone) and added 50 hold buffers: 100 cells added or changed and 233 nets to route again, against 809 cells and 1,972 nets on the older routing. Its detailed routing stopped once on a pin without an access point (DRT-1231, ``u_read_table.lanes_q[14][0]``'s scan enable), routed that net again as the step does, and then left 1,601, 238, 81, 19, 18, 18 and 2 violations, holding 2 to its end (38 min 51 s in the router, peak 42.5 GB)::

    violation type: Short
        srcs: net:net26466 net:net43255
        bbox = (71.4130, 156.4800) - (71.9390, 156.5120) on Layer M6
    violation type: Metal Spacing
        srcs: net:_079282_ net:VSS
        bbox = (104.0250, 141.4630) - (104.0400, 141.4970) on Layer M3

The spacing violation beside the supply rail is the one that the route stage left, and it stayed where it was after that net's wires were routed again.

Round 2's repair stopped with RSZ-0074: the setup repair could not build a tree from the global route of ``net43263``, the net of the one gate that round 1 had cloned (``clone43269``, a BUFx4 with 11 loads within 6 x 5 um), which it read back reaching 1 of its 11 pins, although the net's guides in the database cover every pin. The stage then failed, so no ``7_eco.odb`` was written. Three scratch runs of round 2's repair step on round 1's database (twelve threads) tried to pass it: a setup repair without rebuffering (``-skip_buffering``) after the stop, ``set_dont_touch`` on the net, and ``set_dont_touch`` on the net and its 12 cells. Each stopped again with RSZ-0074 on the same net, so the repair estimates that net anew from its global route whatever is held, and none of the three was kept.

Commit 1e49e98 changes the stage's driver (``flow/eco.tcl``) in two ways:

- a repair that stops after the first round leaves the last routed round standing, with a warning in the log, since it has written nothing to that round's database; a stop in round 1 still fails the stage;
- each step is run again only when the content of its inputs changes (its scripts, the constraints and kit lists, its database and files, the round and the thread count), so that a session that stops in a later round resumes from the steps it had finished. A key beside each step's result holds the hash.

Two more scratch runs of round 2's repair step (three threads) looked for the cause. A full global routing of the routed database before the incremental session stopped on the same net, so the fault is not a stale guide in the database. With that net's wires destroyed before the incremental session the step passed: the setup repair took WNS on extracted parasitics from -18.8 ps to +0.025 ns with 3 cells sized up and 6 pin swaps, hold repair added 2 buffers, and 5 cells and 13 nets were left to route again. Commit b8257ff therefore has the repair step destroy the wires of the nets that it is given (those of routing violations) before its incremental session rather than after its repair, and has the driver run a repair that stops with RSZ-0074 again with that net added, at most three times. That stage has not run yet.

The steps of rounds 0 and 1 above had run with the same step script (``flow/eco_step.tcl``) and inputs; their keys were written after them by the driver's own ``step_key``, and the stage ran again from round 2.

Finish and hand-off package
---------------------------

``make gds THREADS=12`` took round 1's database through ``flow/finish.tcl`` (526,804 fillers, 2,349,015 instances in the GDS, design area 28,091 um2 at 63%) and wrote the clock reports on the final SPEF::

    finish: setup WNS -18.8 ps, TNS -454.7 ps (SS), hold WNS 0.7 ps (FF), 5.9 ps (SS), extracted

======== ====== ============= ============= ============= ============
Clock    Corner Insertion min Insertion max Mean          Spread
======== ====== ============= ============= ============= ============
``clk``  SS     385.8 ps      512.0 ps      450.9 ps      126.3 ps
``clk``  TT     283.0 ps      381.9 ps      331.2 ps      98.9 ps
``clk``  FF     225.1 ps      308.9 ps      264.7 ps      83.8 ps
reg_clk  SS     143.6 ps      165.4 ps      154.3 ps      21.7 ps
reg_clk  TT     103.8 ps      119.1 ps      111.3 ps      15.4 ps
reg_clk  FF     81.7 ps       93.5 ps       87.6 ps       11.8 ps
======== ====== ============= ============= ============= ============

The insertion of ``clk`` on routed wires is about 30 ps below the tree stage's estimate at SS (mean 479.2 ps there), and its spread 35.6 ps wider (90.7 ps there). The SRAM clock pins lie at 408.6 to 482.1 ps at SS.

``make handoff`` and ``make handoff-commit`` (commit 42158b1) rebuilt the package from this database in 7 minutes; the three timing models changed and the abstract did not. Its checks::

    handoff_liberty: PASS, 1319 ports of build/flow/handoff/cru.v and the supplies VSS VDD in every model, constant outputs without arcs: sc_vrd_id[6], sc_vrd_id[7]
    check_slvt: build/flow/handoff/cru.v has 127842 instances, by flavour: R 96231 L 31603 other 8
    check_slvt: PASS, no SLVT instance
    idle_power: corner TT, idle 2.547 mW, full load 40.619 mW, ratio 6.27%, limit 15%, PASS

Full-load standard-cell power is 40.619 mW at TT (clock 16.759 mW), idle 2.547 mW (clock 1.827 mW), with the macros' 17.299 and 1.031 mW apart.

Sign-off run
------------

``signoff run signoff/cru.toml --record --out build/signoff_full`` (signoff 1.6d) at commit 49a09cf on this build, from 01:53 to 02:37 (44 minutes), after ``make handoff-commit``. It wrote runs/signoff.csv, the first recorded row of the project::

    figures: bench_reads_per_cycle=0.606 bench_confirm_cycles=8 synth_cells=1.0668e+05 die_area_um2=45708 core_area_um2=44764 cell_area_um2=17195 wire_length_um=1.2257e+06 power_mw=85.314 period_ns=1.25 setup_slack_ns=-0.018818 hold_slack_ns=0.00066 timed_endpoints=72964 exceptions=15 excepted_endpoints=364 max_delays_ns=1.25
    SIGNOFF FAIL cru (not signed off): 24 passed; failed: lvs, slack, clocks, record; open: routing, electrical; not applicable: frozen, antenna, levels, faults

What failed or stayed open::

    fail setup/func/SS: -0.018818 ns (at least 0), ret_entry[0]$_DFFE_PP_/QN to u_metadata.fill_word[202]$_DFFE_PP_/D; 76 of 35843 endpoints miss, by 0.4547 ns in all
    fail slew/func/SS: 18 pins over; worst clone_1__192645__split1/SE 0.392 ns (at most 0.32), _124562_/B1 0.3391 ns (at most 0.32)
    fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and _079282_ at 104.032 141.480 um
    fail rules/Short/M6: 1 in .../routing/violations.txt: net26466 and net43255 at 71.676 156.496 um
    fail shorts: 1 shorts: net26466 to net43255 on M6 at 71.436 156.496 um      (lvs)

The setup figure equals the ECO stage's own extraction to the digit. Slew at TT and FF fails on the one pin only. The other failures were pending rows with nothing left under them (hold in the functional and shift modes, clock slew, record), which the command asks to remove; they are removed, and the LVS short has a row of its own. Passed among the 24: lock, rebuilt, size, structure, bench, design, coverage, crossings, equiv, gatesim, mutants, power, drc (96 of 476 windows), grid, macros, parasitics, corners, ir (1.50% on each rail, 10.5 mV, at 85.3 mW), rtl, placement, exceptions, constrained, sdc and goals. The clocks check put the ``clk`` port registers within 59.6 ps of the mean arrival at SS (limit 62.5 ps), 40.2 at TT and 29.3 at FF.

Not run here: the project's own scripts of ``make signoff`` on the final netlist (scan shift, four-state, SLVT of the synthesized and scan netlists), the ECO stage of commit b8257ff, and CI.

ECO stage of commit b8257ff
---------------------------

``make eco THREADS=12`` at commit 94d5e97, from 02:44, with every step run again since the step script changed. Round 0 and round 1 repeated their figures to the digit (100 cells and 233 nets, the same DRT-1231 on the same pin, 2 violations, -18.8 ps, TNS -454.7 ps, hold +0.7 ps FF). Round 2's repair then passed at its first attempt, without RSZ-0074: with the wires of the violation nets (``net26466`` and ``net43255`` of the short on M6, and ``_079282_``) gone before the incremental session, the global route of the cloned net read back whole. It gave the same figures as the scratch run with the cloned net's wires destroyed: setup repair to +0.025 ns on extracted parasitics with 3 cells sized up and 6 pin swaps, 2 hold buffers, 5 cells and 13 nets to route again. Its detailed routing (03:47 to 04:27) left 79, 2, 2, 2, 1 violations and held 1 to its last iteration, the spacing on M3 beside the VSS rail; the short on M6 is gone. Round 2's extraction gave setup WNS -12.6 ps and TNS -169.7 ps at SS, hold +3.0 ps at FF and +6.0 ps at SS. Round 3's repair changed no cell on those parasitics, leaving only the rail spacing's net to route again; the stage was still in round 3 when this record was written, and no sign-off run has judged round 2.
