RTL repairs in a new layout
===========================

Three faults of the RTL were mended at their causes, each with a testbench test that fails on the RTL before the mend, and the floorplan check holds the starting utilization to its target again. The repaired RTL then ran through the whole flow from an empty build folder.

RTL repairs
-----------

An owner whose metadata ID was still open could become the owner again when its replay missed and its owner search met a notice. When the older beat returned clean it cleared the owner flag and woke every entry waiting on that entry, the owner included, but the queued request stayed set, so the entry sent a second metadata command that no read needed. The return of a beat that is not discarded now clears the queued request with the owner flag (``cru_read_table``), and the specification's Refills paragraph says so.

``dc_valid``, ``sc_cmd_valid`` and ``sc_vrd_valid`` were flops with a synchronous reset, so each stayed high until the first ``clk`` edge after ``rst_n`` fell, and a line could be transferred at that edge. All three are now gated with the internal core reset, which falls asynchronously with ``rst_n``, as ``rq_ready`` was already (``cru``). The interface's Resets section states it.

The part flag of an entry, set when part 0 of a split line is sent, was cleared only at the entry's next lookup result or allocation, and the issue unit gave part 1's slot to any request of a picked entry with its split and part flags set, a metadata request included. Part 1's slot now goes only to the data command of a split line whose part 1 is due, and the flag clears when part 1 is sent or the entry's data is discarded (``cru_issue``, ``cru_read_table``). This is C-10 of the design review.

The package comment gives the supported read-table sizes as 54 to 64.

================================= =========================================== ==============
Test (``make sim``)               RTL before the repairs (commit 955a50b)      Repaired RTL
================================= =========================================== ==============
``refill_owner``                  fails: 2 metadata commands for the page      passes
                                  with the notice 6 cycles after the retire
``core_reset``                    fails in all 7 directed resets, e.g.         passes
                                  ``dc_valid did not fall with rst_n``
``part_order``                    fails in 10 of 36 rounds, a new miss's       passes
                                  metadata command 8 or 9 cycles after its
                                  acceptance instead of 6 or 7
================================= =========================================== ==============

The bench keeps twelve runs, the most that sign-off takes: ``+test`` takes a list, and the ordering run holds ``ordering``, ``part_order`` and ``refill_owner``. All twelve pass on the repaired RTL, each in under 1.5 s. ``signoff run signoff/cru.toml --only lock,design,bench,coverage,mutants`` on commit 5ec9f1d passed all five checks (mutants in 305 s), with 0.606 reads per cycle on the workload and 8 cycles at most from request to verdict. The survivors are those of runs/2026-12-21-mutants.rst: 7, 14, 20 and 23 over all modules, 96 and 101 in control logic. Survivor 23 clears the part flag during the lookup cycles rather than at the result. With the repair the flag is already clear at every lookup result, because the flag clears when part 1 is sent or a mark discards the entry's data, the only ways out of the issue state, so the mutant changes no output. This was read from the RTL and not simulated.

Floorplan
---------

The floorplan check again holds the starting utilization to 53% within one point. The repaired RTL synthesizes to 106,771 cells (sign-off's count), which take 14,486.0 um2 after the swap to scan flops, so in the frozen outline the design starts at 56.4%::

    floorplan: cells 14486.0 um2, macros 10741.1 um2, die 270.432 x 169.020 um, core 268.272 x 166.860 um, utilization 56.4%
    OPEN utilization: starting 56.4% against 53% within 1 point, placed 59.3% with taps and repair, a miss listed in signoff/pending

The figure is a miss, listed in ``signoff/pending`` under ``check-floorplan/utilization``. The check excuses only the figure that the row gives, so a copy of the database with a tenth more cell area (``tests/cases/utilization_high.tcl``) fails at 59.6%. The cells grew with the enable multiplexers that synthesis keeps for flops with late enables (Leaf clock gates on early enables only, Rule), and the outline stays frozen.

Flow to global routing
----------------------

``make grt THREADS=10`` from an empty build folder, on commit 5b603ca (the flow files of commit c5f4af7 and the repaired RTL), with the testbench runs, CI and scratch sessions of up to four threads beside it:

================================== ==================== ====================
Stage                              Rebuild of           Repaired RTL
                                   c5f4af7
================================== ==================== ====================
Placement, WNS and TNS             -68.1 ps, -37.8 ns   -73.7 ps, -36.8 ns
Scan stitching, WNS and TNS        -76.7 ps, -50.7 ns   -85.3 ps, -49.5 ns
Clock tree, WNS and TNS            -83.9 ps, -36.8 ns   -99.1 ps, -99.0 ns
Clock tree, hold at FF             +9.0 ps              -27.6 ps
``clk`` insertion at SS            431.2 to 521.9 ps    438.6 to 527.0 ps
Global route, first                -40.9 ps, -6.5 ns    -90.2 ps, -9.3 ns
Global route after repair          +0.2 ps, 0 ns        -0.1 ps, -0.1 ps
Hold at FF after repair            +8.1 ps              +5.8 ps
Hold buffers at global routing     287                  422
Time to ``6_grt.odb``              1 h 48 min           1 h 31 min
================================== ==================== ====================

The tree stage's hold repair stopped with RSZ-0064 at a scan input, ``u_locator.l3_data_clear``'s SI, at -27.6 ps at FF. Its capture clock ends in a balancing buffer that drives the flop over a long wire (49.8 ps of wire delay and a slew of 150.5 ps at the clock pin at FF, on estimated wires), so the capture clock is late. Global routing's leaf mending and hold repair brought hold to +5.8 ps at FF.

Global routing left 3 slew violations at SS: two scan-out drivers (354.3 and 328.7 ps) and the scan enable of ``clone_1__192793__split8``, a copy of a leaf clock gate made by the tree stage's setup repair (327.1 ps), as the last layout had at its sign-off. A scratch session on ``6_grt.odb`` (wires estimated from the placement, a slew limit of 120 ps to expose them) showed the cause: with the functional case analysis holding ``scan_en``, ``repair_design`` left all 21 scan enable pins over that limit, and with ``scan_en`` and ``scan_mode`` freed a second ``repair_design`` mended every one. The ECO stage's repair now frees both around ``repair_design`` and repairs slews again after its setup and hold repair. The tree and global-route stages are unchanged in this build, so that they need not run again.

Detailed routing
----------------

``make route THREADS=12`` (17:48 to 21:05, 3 hours 17 minutes; the router's own time 3 hours 12 minutes, peak 43.5 GB). It left 11 violations after its 23 iterations, against 1 in the rebuild of commit c5f4af7, and converged far more slowly from the fourth iteration on. From there most iterations took 4 to 9 minutes of elapsed time for as little as 1.1 times as much processor time, which points to one region that held back each of them:

========= ========== ========= ========== ========= ==========
Iteration Violations Iteration Violations Iteration Violations
========= ========== ========= ========== ========= ==========
0         64,640     8         436        16        30
1         18,323     9         344        17        30
2         16,401     10        173        18        29
3         2,864      11        116        19        27
4         1,595      12        112        20        23
5         1,010      13        108        21        23
6         722        14        95         22        11
7         490        15        50
========= ========== ========= ========== ========= ==========

Every one of the 11 lies in the centre channel between the lower pair of metadata ways (``u_way2`` and ``u_way3``), from x 136.5 to 138.9 um and y 39.6 to 88.3 um, where the two ways' read data pins face each other across 14 um (``make drc-map``)::

    M2     Short                              5
    M2     Lef58EolKeepOut                    3
    M3     Metal Spacing                      2
    M3     Short                              1

Eight are shorts and end-of-line keep-outs on M2 between the ways' ``rdata`` nets and their neighbours, and three lie on M3 against the VDD rail. The placement fills that channel with logic and clock buffers (``runs/route.png``), which take the tracks that the read data needs to leave the pins. The rebuild of c5f4af7 had the same floorplan and routed that channel clean, so the margin there is small rather than absent. A soft placement blockage over the channel, which keeps cells out of it unless they must go there, is the change that answers this cause; it changes placement, so it waits for the next run of the flow.

ECO stage and sign-off
----------------------

The ECO stage ran only its extraction (``make signoff THREADS=12 ECO_ROUNDS=0 SIGNOFF_FLAGS=--record``), which keeps the routing as it is: setup WNS -48.9 ps and TNS -4.41 ns at SS, hold -4.7 ps at FF, against -77.0 ps, -0.84 ns and -6.3 ps on the routing of the rebuild. The finish stage, the hand-off package and ``signoff run signoff/cru.toml --record`` followed (21:31 to 22:25, runs/signoff.csv), with the pending rows of the last layout::

    FAIL  slack        34 of 39 items passed, 1101 s
    FAIL  clocks       14 of 16 items passed, 2212 s
    FAIL  rebuilt      14 of 17 items passed, 2 s
    OPEN  routing      4 of 9 items passed, 3204 s
    OPEN  lvs          6 of 7 items passed, 735 s
    OPEN  electrical   11 of 13 items passed, 1099 s
    SIGNOFF FAIL cru (not signed off): 23 passed; failed: slack, clocks, rebuilt; open: routing, lvs, electrical; not applicable: frozen, antenna, levels, faults, record

================================ ====================================== ======================================
Item                             Rebuild of c5f4af7, ECO round 1         Repaired RTL, no ECO round
                                 (sign-off of 49a09cf)                   (this run)
================================ ====================================== ======================================
Setup at SS                      -18.8 ps, 76 endpoints, -0.45 ns        -48.9 ps, 404 endpoints, -4.41 ns
Hold, functional, at FF          +0.7 ps                                 -4.6 ps, 14 endpoints (``rr_data``
                                                                         ports to their registers)
Hold in shift                    none fails                              -18.3 ps at SS, ``scan_in[12]`` to its
                                                                         first flop
Data slew at SS                  18 pins, worst 392 ps                   29 pins, worst 367.9 ps
Clock slew at TT                 none over 60 ps                         4 pins, worst 99.4 ps at
                                                                         ``read_entry[3]``'s clock pin
Port skew of ``clk`` at SS       59.6 ps                                 55.5 ps (at most 62.5)
Routing violations, LVS shorts   2, 1                                    11, 6
DRC on 96 of 476 windows         none judged                             none judged
IR drop                          1.50%                                   1.55% on VSS, 1.45% on VDD
Power at TT, workload            85.3 mW                                 83.4 mW
================================ ====================================== ======================================

Lock, size, structure, design, bench, placement, crossings, coverage, equivalence, gate-level simulation, mutants, DRC, grid, parasitics, corners, power, macros, rtl, exceptions, constrained, sdc, IR drop and goals passed, so the repairs hold in every netlist of the flow. ``rebuilt`` failed because ``handoff/`` still held the timing models of the last layout. They were copied from this run's package afterwards (``make handoff-commit``), and ``signoff run signoff/cru.toml --only rebuilt`` then passed 17 of 17 items. The other failures are those of a routing that no ECO round has repaired, and each stands in ``signoff/pending`` with its figure, together with the two new ones (hold and clock slew).

The clock arrival spread at SS on the routed wires is 162.9 ps (373.2 to 536.1 ps), against 126.3 ps on the last layout, while the port registers stay within the clocks check's window.

The project's own scripts of ``make signoff`` ran after the command on the final netlist and database, and each passed with its bad input failing as it should: the SLVT check on the synthesized, scan, final and hand-off netlists (132,680 instances in the final netlist, 663,888 with fill and taps, none SLVT), the floorplan check with its three bad copies, the scan checks and the shift simulation through all 16 chains of the final netlist, the four-state simulation of the synthesized netlist, the idle-power check (6.57% at TT, 2.557 of 38.891 mW of standard-cell power) and the clock report's check.

Not run in this session: the ECO stage's repair rounds on this routing, and ``.ci/run`` in a fresh clone (``make ci THREADS=4`` passed in the work tree).
