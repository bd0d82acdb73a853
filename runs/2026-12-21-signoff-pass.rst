Sign-off pass on the frozen RTL
===============================

``make signoff THREADS=14 ROUTE_END_ITERATION=0`` ran from a fresh clone of commit 120ee3d, on the frozen RTL of commit 0738087. Its flow is that of commit 3d5621c (leaf gates split and timed early at placement, gated branches balanced after the tree, scan chains by clock net) with the route stage's ``ROUTE_END_ITERATION`` of commit d5d5fc1. ``ROUTE_END_ITERATION=0`` stops detailed routing after its first iteration, so that a routed database and GDS reach the full sign-off run however many violations are left. Timing is at SS for setup and FF for hold, with wires estimated from the placement up to the clock tree and from global routing after it.

Front end
---------

================= ======= ======== ========= ========== ============
Stage             Minutes WNS, ps  TNS, ns   Hold, ps   Instances
================= ======= ======== ========= ========== ============
synthesis         3                                     87,658 cells
floorplan and     1
power grid
placement         21      -29.4    -0.36     -115.7     101,224
scan chains       1       -130.9   -16.1     +18.3
================= ======= ======== ========= ========== ============

Placement times each leaf gate's enable 150 ps early (the flow of commit 3d5621c), and the scan stage drops that offset, so the two stages' figures are not alike. The worst scan-stage path, from ``ret_entry`` to ``u_return.pick_entry``, runs through seven placement buffers. Before the clock tree the clocks are ideal and hold is at SS.

``scripts/density_map.tcl`` on the stitched database gives the standard-cell utilization of each free tile, north at the top::

    density_map: 96494 placed cells, 10 x 6 tiles of 26.8 x 27.8 um, north at the top
      y  140.1    21%   41%   47%   50%   56%   58%   50%   44%    4%    1%
      y  112.3    59%   50%   60%   60%   44%   37%   27%   41%   43%   12%
      y   84.5    54%   58%   61%   64%   46%   32%   42%   55%   53%     -
      y   56.7    52%   52%   53%   55%   51%   38%   53%   52%   57%     -
      y   28.9    54%   53%   54%   56%   47%   46%   42%   43%   30%     -
      y    1.1    50%   46%   48%   59%   60%   48%   10%   10%    9%    3%
    density_map: 43.7% of the free core area over all tiles

No tile is above 64%; the east edge beside the hold macros and the south-east corner stay nearly empty.

Clock tree
----------

The stage took 125 minutes: the tree and the balancing of the gated branches (964 buffers in two passes) about 10, setup repair about 45 and hold repair about 70. Setup repair reached +0.03 ps from -83 ps (1,904 endpoints). Hold repair started from 15,544 failing endpoints at -85.8 ps (TNS -56.7 ns) and stopped with RSZ-0064 at -54.0 ps (TNS -16.9 ns). Its budget of 6% of the instances did not stop it, although it added more than that: the counter in its log starts again from zero every few hundred iterations, and the stop never came. Area grew by 4.9% while the total negative slack went from -20.3 ns at iteration 2,500 to -16.9 ns at the end, past iteration 15,000. It left 17,459 hold buffers, against 6,303 in the full pass of runs/2026-12-21-full-pass.rst. The worst hold path left is a scan input whose chain neighbour is clocked 92 ps earlier on a gated branch; next come read-return inputs, whose leaf-gated registers are clocked up to 68 ps after the reference register of the input budget::

    cts: setup WNS -6.1 ps, TNS -44.3 ps (SS), hold WNS -54.7 ps (FF), -34.7 ps (SS)
    cts: 124507 instances
    Design area 27153 um^2 61% utilization.

The project's clock report gives:

============ ========== ================ ================ ===========
Clock        Corner     Insertion, ps    Spread, ps       SRAM pins,
                        (min to max)                      ps
============ ========== ================ ================ ===========
``clk``      SS         699.0 to 757.0   58.0             733 to 747
``clk``      FF         407.2 to 479.5   72.3             447 to 451
``reg_clk``  SS         91.9 to 102.0    10.2
============ ========== ================ ================ ===========

The spread of the ``clk`` registers fell from 193 ps at SS in the full pass to 58 ps.

Global routing
--------------

Global routing took 6 minutes and left no overflow and no antenna violation. The repair round at global route was off::

    grt: setup WNS -97.6 ps, TNS -27878.3 ps (SS), hold WNS -58.2 ps (FF), -61.2 ps (SS)

    Layer         Resource        Demand        Usage (%)
    M2              619248        316662           51.14%
    M3             1109300        545201           49.15%
    M4             1037967        461466           44.46%
    M5             1135967        324094           28.53%
    M6              847812        233097           27.49%
    M7              909440         52053            5.72%

Detailed routing
----------------

The first iteration of detailed routing, the only one run, took 110 minutes on fourteen threads (pin access 10 of them) and peaked at 38.9 GB. It left 51,840 violations and no antenna violation::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1093      0    884      0     78      0     29      0
    EOL                  0   2393      0    621      0    612      0     93      0     24      0      6
    Metal Spacing      211   1167      0   3761      0   2681      0    577      0    185      0      6
    Recheck             15   5136      0   3624      0   1241      0    270      0     32      0      1
    Short                0   3135    116   1230     47   2111     94    630     15    257      3      5
    eolKeepOut           0  13683      0   2176      0   3028      0    438      0    114      0     18

The router's report file holds 42,064 of them, the others being counted in the table but not written as records. ``make drc-map`` (``scripts/drc_map.py``) puts those records on the die in tiles of 26.3 x 28.0 um, north at the top::

      y   140.0    331    203    119    722    754    717    900    764    104      2
      y   112.1   1282    432    664    864    349    281    231    430    499    154
      y    84.1   1043   2002   2302    693    275    712     76    587    747      0
      y    56.1    846   1052   1323    627    154    442    353   1398   1116      0
      y    28.2    903   1177   1797   1846    547    794    325   1081    752      0
      y     0.2    651    825    921   2190   1726    680    100     83     84     32

``scripts/density_map.tcl`` on the database after global routing, over the same tiles of the core, with the tree, the 17,459 hold buffers and the repairs::

      y  140.1    25%   51%   65%   63%   68%   68%   61%   53%    5%    1%
      y  112.3    67%   56%   68%   68%   54%   42%   32%   50%   53%   15%
      y   84.5    57%   65%   71%   73%   64%   45%   54%   66%   65%     -
      y   56.7    54%   54%   56%   60%   86%   69%   67%   59%   66%     -
      y   28.9    57%   56%   59%   65%   53%   51%   52%   51%   35%     -
      y    1.1    59%   52%   55%   70%   73%   57%   14%   14%   13%    5%
    density_map: 51.0% of the free core area over all tiles

The violations follow the density: the tiles at 65% and over carry 1,000 to 2,300 each, those under 55% a few hundred. The exception is the centre channel at 86%, which holds the clock root, the root gates and the balancing buffers, whose nets have few pins, and has 154. Against the stitched placement the hold buffers raised the densest tiles by 7 to 12 points. Global routing had filled M2 to M4 to 44-51% of the capacity that it was given and M7 to 6%.

Causes and changes for the next pass:

- Hold repair ran past its budget to 17,459 buffers. Two caps were tried on reruns of the tree stage from the same stitched database: ``-max_passes 2`` (commit 7179fc1) and ``-max_iterations 2500`` (commit 2f31013). Both followed the unbounded run's course past the cap (to the 3,970th and 3,310th iteration, where they were stopped), so both were taken out again (commit 041905a), and the bound is open. By the 2,500th iteration the unbounded run had taken the total negative slack from -56.7 to -20.3 ns.
- The lower layers were crowded while M7 was nearly empty: M2, M3 and M4 now hold back 0.65, 0.5 and 0.3 of their capacity in global routing, against 0.45, 0.3 and 0.15 (commit a6be24e).
- A route stage that met an antenna violation stopped and lost the routing: it now repairs once and keeps a failed database before stopping (commit a6be24e).

Final database and GDS
----------------------

The finish stage placed the fillers, wrote the database, DEF, netlists and SPEF, and streamed the GDS with the platform's layer map in about 10 minutes. Extracted timing::

    finish: setup WNS -129.7 ps, TNS -43387.2 ps (SS), hold WNS -55.6 ps (FF), -57.1 ps (SS), extracted
    stream: build/flow/8_final.gds written, 2143874 instances, 6 vias of the routing drawn

The timing views of SS, TT and FF were each written in a session of their own.

runs/route.png is the picture of the routed database before the fillers (``scripts/layout_picture.tcl``, standard cells and macros without the metal).

Sign-off run
------------

``signoff run signoff/cru.toml`` (signoff 1.6d) ran in full on the final database, GDS and netlists, in both modes at SS, TT and FF, and took about 100 minutes::

    SIGNOFF FAIL cru (not signed off): 18 passed; failed: rtl, structure, routing, drc, lvs, slack, clocks, electrical, record; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone it ran in had no locked limits beside it, so ``lock`` was not applicable there; ``signoff run --only lock`` in the working repository passed its two items. Passed: size, design, bench (16 of 16), placement, crossings, coverage (99.2% of lines, 98.7% of branches), equiv (the synthesized netlist against the RTL), gatesim, grid, power, ir (static drop 1.52% on VDD and 1.34% on VSS), macros, parasitics, corners, exceptions, constrained, sdc and goals. Its figures::

    bench_reads_per_cycle=0.606 bench_confirm_cycles=8 synth_cells=87650 die_area_um2=45708 core_area_um2=44764
    cell_area_um2=16257 wire_length_um=1.1116e+06 power_mw=75.719 period_ns=1.25 setup_slack_ns=-0.12971
    hold_slack_ns=-0.55162 timed_endpoints=73854 exceptions=12 excepted_endpoints=264 max_delays_ns=1.25

The misses, each now a row of ``signoff/pending``:

=============== ==============================================================================================
Check           Miss
=============== ==============================================================================================
routing         38 rule classes of the router's own deck on M1 to M7 and V2 to V6, and 6,079 shorts
drc             18 rule items in the 96 of 476 windows that the deck ran on: M4 bends (494), M4 spacing (407
                and 466), V4 spacing (186), M5 spacing (66), V5 spacing (34), M6 bends (28), V6 spacing (17)
                and smaller counts
lvs             2,546 shorts, among them one that joins VDD, VSS and signal nets
slack           setup -129.7 ps at SS (1,134 endpoints, -43.5 ns); functional hold -58.0 ps at SS and -55.7 ps
                at FF (766 endpoints at FF); shift hold -552 ps at SS from ``clk`` registers into the first
                stages of the ``reg_clk`` synchronizers; shift removal -55.4 ps from ``rst_n``
clocks          121 of 16,988 clock pins over the 60 ps slew limit at TT, worst 138 ps
electrical      389 pins over the 320 ps slew limit at SS, worst 430 ps on a split leaf gate's enable; the 16
                ``scan_in`` ports meet a flop with no buffer
rtl             3,836 of 16,612 registers and 544 of 1,740 SRAM inputs of the final netlist not shown equal to
                the RTL; the 468 netlist registers without a partner are mostly the split copies of leaf gates
structure       ``sc_vrd_id[7:6]`` constant; a speculative command's ID has its metadata and part bits at 0, so
                the bits are now listed under ``[[allow]]`` with that reason, and ``--only
                structure`` on the same netlists then passed
record          no row in runs/signoff.csv: the run was made without ``--record``
mutants         24 of 30 over all modules against 26, as before (open)
=============== ==============================================================================================

The routing, DRC, LVS and clock-slew misses, and much of the setup miss, follow from the routing cut after its first iteration. The shift hold miss is a constraint question: the shift SDC times ``clk`` and ``reg_clk`` as one clock, so the functional crossings into the synchronizers are timed with the two trees' 600 ps of difference, and the synchronizers' first stages are not in any chain. Whether the final netlist or the matching is at fault in ``rtl`` has not been settled; the synthesized netlist passed ``equiv``, and the scan shift simulation of the final netlist passed (below).

Project scripts
---------------

``make signoff`` then runs the project's own scripts on the final database and netlists. That step was stopped by mistake part-way through ``scan-shift-bad``, after ``check-slvt``, ``check-floorplan``, ``check-scan-bad`` and ``scan-shift`` had passed; ``scan-shift-bad`` and the rest were then run by the same make targets with the same settings, and all passed, each bad input failing as it should:

- ``check-slvt``: no SLVT instance in the synthesized, stitched or final netlist (124,507 instances in the last); the bad netlist fails.
- ``check-floorplan``: outline 1.600, macros, channels, return column 93.886 um, pins, no signal above M7, 16 chains with 2 lockups; the moved pin fails.
- ``check-scan-bad``: the cut chain and the missing lockup latch fail.
- ``scan-shift``: every chain of the final netlist shifts a pattern with the clocks aligned and with either clock late; the missing netlist and the broken chains fail.
- ``four-state``: no control output unknown after reset in the synthesized netlist; the flop without reset fails.
- ``idle-power`` on the final database with its SPEF, TT, the workload's activity::

    full load: standard cells 30.406 mW (sequential 7.280, combinational 9.949, clock 13.183), macros 17.302 mW apart
    idle: standard cells 3.344 mW (sequential 0.677, combinational 0.029, clock 2.638), macros 1.031 mW apart
    idle_power: corner TT, idle 3.344 mW, full load 30.406 mW, ratio 11.00%, limit 15%, PASS

  The missing and the foreign activity files fail. The ratio was 4.44% on the placed design of runs/2026-12-21-power.rst, before any clock tree; here the idle power is mostly clock (2.638 of 3.344 mW). Which parts of the tree carry it has not been broken down.
- ``check-clock``: the clock without sinks fails.
