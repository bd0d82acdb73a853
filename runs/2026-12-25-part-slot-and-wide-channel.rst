Part 1 ahead of its own metadata command, and a wider channel between the ways
==============================================================================

Part 1 and its entry's metadata command
---------------------------------------

An owner whose refill a relocation start discarded misses again after the land and queues its next metadata command behind its open ID. When a second owner's refill then serves it and it hits on a split line, the discarded beat can return a few cycles before its part 0 is sent. The issue unit then held a picked entry with a due part 1 and a metadata request at once, and took the metadata command first: ``part_one`` needed ``pick_meta`` clear, the command register chose the metadata command, and the send waited for ``page_ok``. Part 1 came three cycles after the slot that the specification (Issue) gives it.

In ``cru_issue`` the due part 1 now comes from the data request alone, the metadata command (and its wait for the page register) is used only while no part 1 is due, and the choice is held until part 1 is sent.

``part_slot`` builds the case with the second owner's refill, a post on the owner's line and the discarded beat released 8 to 13 cycles after the retire, for a 48-byte and a 64-byte split line (12 rounds, CONTROL 2, fixed latency of 40 cycles). A round is judged when credits were in hand up to the slot after part 0, the retire came on time, the beat was back by part 0 and the metadata command came after part 0. Built by hand on the RTL before the change, with the same testbench:

=================== ============== ============ ======
RTL                 Rounds judged  Passed       Failed
=================== ============== ============ ======
before the change   6              4            2
after the change    6              6            0
=================== ============== ============ ======

The failing rounds are those whose beat returns two cycles before part 0, one per line width::

  ERROR cycle 1046: part slot, 48-byte split line, discarded beat due 10 cycles after the retire: entry 0 sent part 0 at cycle 1026 with credits in hand, and cycle 1027 held no command, not part 1 ID 40; part 1 came at cycle 1030 and the metadata command ID 80 at 1028, after the discarded beat of cycle 1024

The scheduler model's own order check fires in the same rounds. ``ordering``, ``part_order`` and ``refill_owner`` pass on both RTLs, and ``make sim`` passes all twelve runs after the change. Only one beat delay per line width meets the case, because the queued command becomes due a fixed time after the beat, so the other judged rounds pass on both RTLs.

A wider channel between the ways
--------------------------------

The four metadata ways (``fakeram7_64x256``, 256 bits wide and 64 words deep) face each other across the centre channel with 520 signal pins each on M4, 2,080 in all. A scratch OpenROAD session on the global route of the last layout (14 um channel, runs/2026-12-24-rtl-repairs.rst) found every other cell on the west ways' pin nets within the channel's width, and 5,088 standard cells between the ways taking 42.8% of the channel's area, 1,458 of them buffers and 278 scan flops. The routing violations of that layout lay among the lower ways' read data nets in the channel, and an ECO round's routing failed over the east ways on M4 to M7 (Channel blockages tried, and room made at routing violations by ECO), so the nets that leave the channel were short of room. Placement blockages there cost far more timing than they could gain, so the channel itself is widened instead.

``way_channel`` is now 24 um (``flow/config.tcl``). The ways stand at x 89.966 and 147.216 um, their east side ends at x 180.466 um, 55.636 um from the hold macros, and every floorplan check passes. The global-route repair now works to a setup margin of 20 ps (``grt_setup_margin``), because extraction of the last layout's routing gave -48.9 ps where global routing had given -0.1 ps.

Synthesis of the RTL of commit 910357f gave 106,275 cells. The standard cells take 14,416 um2 after the swap to scan flops, so the starting utilization is 56.2% in the frozen outline, the miss that ``signoff/pending`` lists under ``check-floorplan/utilization``. ``make grt THREADS=10`` on commit c2126d4 ran from synthesis to global routing in 1 hour 24 minutes (06:06 to 07:30):

================================ ======================== ========================
Stage, at SS                     14 um channel (5b603ca,  24 um channel (c2126d4)
                                 9af494e)
================================ ======================== ========================
Placement, WNS and TNS           -73.7 ps, -36.8 ns       -59.4 ps, -17.6 ns
Scan stitching                   -85.3 ps, -49.5 ns       -63.1 ps, -24.2 ns
Tree stage, after repair         -99.1 ps, -99.0 ns       -26.4 ps, -3.9 ns
Hold at FF, tree stage           -27.6 ps                 +9.6 ps (4,412 buffers)
Global route, first              -90.2 ps, -9.3 ns        -28.9 ps, -0.8 ns
Global route, after repair       -0.1 ps, -0.1 ns         +7.8 ps, 0.0 ns
Hold at FF, global route         +5.8 ps                  +9.7 ps
Overflow                         0                        0
================================ ======================== ========================

The repair reached +7.8 ps of its 20 ps margin within its share of the violating endpoints. The global route's table gives M2 at 46.9% and M3 at 43.5% of their resources, M4 34.6%, M5 19.5%, M6 29.0% and M7 8.7%, 1,439,890 um of wire in all::

  grt: first route: setup WNS -28.9 ps, TNS -797.0 ps (SS), hold WNS -13.9 ps (FF)
  grt: overflow 0
  grt: setup WNS 7.8 ps, TNS 0.0 ps (SS), hold WNS 9.7 ps (FF), 14.0 ps (SS)

runs/grt-wide-channel.png is this global route (``make picture``, 126,965 cells and 8 macros): standard cells in grey, clock buffers and clock gates in orange, macros outlined. The channel between the ways is filled with cells over its whole height, with the root clock gates at its centre and gaps only at its soft-blocked mouths.

Detailed routing
----------------

``make route THREADS=12`` on commit fee4fdd (07:42 to 09:50) took 1 hour 57 minutes in the router at a peak of 43.6 GB and left 9 violations after iteration 22, against 11 after the same iteration for the 14 um channel, which took 3 hours 17 minutes:

============ ========= ========= ========= ========= ========= ========= ========= =========
Iteration    0         1         3         5         10        15        20        22
============ ========= ========= ========= ========= ========= ========= ========= =========
14 um        64,640    18,323    2,864     1,010     173       50        23        11
24 um        67,874    21,058    2,918     959       245       69        26        9
============ ========= ========= ========= ========= ========= ========= ========= =========

None of the 9 lies in the channel between the ways. All are within 1.2 x 4.4 um at x 120.2 to 121.3 and y 141.6 to 146.0 um, 10 to 14 um north of the upper west way (its north edge is at y 131.616 um) and 2 to 3 um west of the channel's west edge (x 123.216 um), where the upper ways' pin nets leave the channel's north mouth (``make drc-map``)::

  M2     Lef58EolKeepOut                    3
  M3     Metal Spacing                      2
  M1     Metal Spacing                      2
  M2     Short                              1
  M2     Lef58SpacingEndOfLine              1

The short joins ``_079502_`` and ``net30812`` on M2, and the two M3 spacings are against VDD and VSS. runs/route-wide-channel.png is this routing (``make picture PICTURE_ODB=build/flow/7_route.odb``), drawn in the same colours as the global-route picture.

Extraction
----------

Round 0 of the ECO stage (``make signoff THREADS=12 ECO_ROUNDS=0``) extracted the routing and gave setup WNS -50.4 ps and TNS -0.118 ns at SS, and hold -7.6 ps at FF::

  eco: round 0, setup WNS -50.4 ps, TNS -117.7 ps (SS), hold WNS -7.6 ps (FF), 0.0 ps (SS), extracted

Only 5 endpoints miss setup, where the 14 um channel's routing had 404 (TNS -4.41 ns). The three worst start at the replay choice ``rp_entry[4]``, whose select net fans out through a chain of four buffers (fanouts 19, 6, 21 and 36, 117 to 139 ps each at the last three) to the multiplexer in front of ``i1_addr[10]``, ``i1_addr[23]`` and ``i1_addr[21]`` (-50.4, -39.6 and -16.0 ps). The others end at ``u_read_table.check_ok_q`` (-8.8 ps) and ``dc_data[347]`` (-2.9 ps). Global routing after repair had given +7.8 ps for the whole design, so extraction again loses about 58 ps on the worst path while the total stays small. The worst hold miss at FF runs from ``u_intake.reloc_page_q[27][17]`` to the scan data input of ``u_read_table.addr_q[28][17]``. No ECO round has run on this routing: a round takes one to two hours and the sign-off run one more, which this session could not hold both of.

Sign-off
--------

``make signoff THREADS=12 ECO_ROUNDS=0 SIGNOFF_FLAGS=--record`` at commit 8bf0669 (09:52 to 11:17 for the sign-off command) ran the finish, the GDS, the package and ``signoff run signoff/cru.toml --record`` in full, and then the project's own scripts. The run read the pending list as it stood before this record, so ``clocks`` failed on its port skew item, which the list now holds::

  SIGNOFF FAIL cru (not signed off): 23 passed; failed: clocks, rebuilt; open: routing, lvs, slack, electrical; not applicable: frozen, antenna, levels, faults, record

=================================== ============================================ ============================================
Item                                14 um channel (92078ab)                      24 um channel (8bf0669)
=================================== ============================================ ============================================
Setup at SS                         -48.9 ps, 404 endpoints, -4.41 ns            -50.4 ps, 5 endpoints, -0.118 ns
Hold at FF, functional              -4.6 ps, 14 endpoints                        -7.6 ps, 12 endpoints
Hold at SS, shift                   -18.3 ps                                     -26.2 ps
Data slew at SS                     29 pins, worst 367.9 ps                      92 pins, worst 384 ps
Clock slew at TT                    4 pins, worst 99.4 ps                        1 pin, 60.9 ps
Port skew of ``clk`` at SS          within 62.5 ps                               66.6 ps at ``nt_valid``'s register
Routing violations, LVS shorts      11, 6                                        9, 1
IR drop, worst rail                 1.55% (10.8 mV)                              1.46% (10.2 mV)
Power                               83.4 mW                                      83.9 mW
Mutants caught                      26 of 30, 18 of 20                           26 of 30, 17 of 20
Synthesized cells                   106,771                                      106,267
=================================== ============================================ ============================================

Every other check passed as before: the rtl check (13 of 53,333 points on random cycles), equivalence, structure, gate-level simulation, the bench's twelve runs with ``part_slot``, coverage (99.2% of lines, 98.7% of branches), DRC on its 96 windows, placement, grid, corners, parasitics, the SDC checks and power. ``rebuilt`` fails because the committed hand-off views are still those of the 14 um layout's package; they are not copied from this package, since this layout is not signed off. The project's scripts then ran on the final netlist and database, and each bad input failed as it should: no SLVT instance in the synthesized, scan, final and hand-off netlists, the floorplan check passed with the utilization open as listed, the scan shift simulation of the final netlist gave 0 mismatches with the clocks aligned and with either clock late, the four-state simulation passed, idle power came to 7.69% of full load (3.017 of 39.211 mW at TT), and the routed ``clk`` insertion at SS spans 363.1 to 489.2 ps (spread 126.1 ps, against 162.9 ps on the 14 um layout). The new misses are the port skew of one register, 4 ps outside the window, whose cause has not been read yet, and the larger count of slew pins, which no ECO repair has reached.

Next, ECO rounds on this routing: the setup misses are five endpoints, three of them behind one select net, the hold misses are a few tens of picoseconds, and the routing violations lie in one spot.

ECO round 1
-----------

``make eco THREADS=12 ECO_ROUNDS=1`` on commit 2cdb4f4 (11:44 to 13:00) took round 0 from its earlier run, whose inputs were unchanged. Round 1's repair moved the 99 cells within 1 um of the 9 violations, added or changed 149 cells in all and gave 354 nets to route again. Its detailed routing took 51 minutes at a peak of 44.3 GB and left 104 violations after iteration 12:

========= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Iteration 0       1       2       3       4       5       6       7       8       9       10      11      12
========= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Count     9,167   2,357   1,443   724     579     457     371     314     294     243     150     118     104
========= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The driver kept round 0, so the sign-off above still describes the layout, and round 1 was not extracted. Unlike the ECO round on the 14 um channel, whose violations spread over the east ways, all 104 lie in the same place as the 9 they were to clear, within x 116.7 to 125.7 and y 136.6 to 153.4 um (``scripts/drc_map.py`` on ``7_eco_1_drc.rpt``), 30 of them end-of-line keep-outs on M4 and 11 shorts on M2. Cells moved out of the violations' boxes crowd the same spot at the channel's north mouth, west of the channel. The next change is there, before routing: room at that mouth in the placement, rather than room made after routing.

ECO rounds to iteration 22
--------------------------

Round 1 above was stopped at iteration 12 while its count was still falling, as the route stage's had at the same iterations (245, 198, 122 and 103 at iterations 10 to 13) before it reached 9 at iteration 21. The ECO rounds' routing now stops at the route stage's last iteration, 22 (commit fc1405f).

The same commit mends the one ``clk`` port register that sign-off found outside the port-skew window. ``nt_valid``'s register launched 53 setup misses on the placement's wire estimate, so the global-route stage clocked it from a launch buffer beside its tap's driver, 113 um away, and the one long wire of that branch brought it to 66.6 ps before the port registers' mean in sign-off (window 62.5 ps). In each ECO round, a port register more than 25 um from its launch buffer and clocked more than 52.5 ps before its clock's mean at SS now gets a clock buffer of its own beside it (``flow/port_launches.tcl``, ``flow/config_eco.tcl``). In a scratch session on the routed database with its extraction, ``nt_valid``'s register was 72.6 ps before the mean of all 16,906 ``clk`` registers at SS, and the buffer clocked it 14.4 ps later; ``ret_entry``'s four registers on another launch branch were 45.8 ps before it and are left. Another scratch session on the same database gave the 384 ps slew at ``_189708_/B`` at SS that sign-off read there, so the repair sees the data slew misses that sign-off lists.

``make eco THREADS=12 ECO_ROUNDS=2`` on commit fc1405f (14:14 onwards) ran round 0's extraction again, since the step's scripts had changed, and gave the same figures as before. Round 1's repair gave ``nt_valid``'s register its clock buffer, split one slow clock leaf, mended 14 slew misses with 13 buffers, repaired 12 setup endpoints by resizing 11 cells and inserted 22 hold buffers; with the 99 cells beside the 9 violations moved, 148 cells were added or changed and 355 nets were routed again. Its detailed routing took 1 hour 30 minutes at a peak of 44.1 GB and left 8 violations after iteration 22:

========= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Iteration 0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15    16    17    18    19    20    21    22
========= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Count     9,170 2,163 1,319 724   583   511   494   478   466   431   308   222   179   114   85    71    71    72    26    16    16    8     8
========= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Four of them are one end-of-line rule on M2 at x 123.65, y 144.29 um, 3 um east of the 9 that they replace, at the channel's north mouth. The other four lie in the channel at the root clock gate of the read table (x 136.35 to 136.64, y 84.85 to 84.94 um): a short and a spacing on M1 between ``u_gate_table.u_icg``'s own shapes and the leaf net ``clknet_leaf_22_clk_free_regs``, and a short on M2 between a data net and ``clk_root``. Round 0 had none there. The driver routes a net again only where a violation names two nets, so it leaves the three against the clock gate's shapes to the next routing as they stand. Extracted, round 1 gave setup -3.0 ps at SS (TNS -4.2 ps), hold -10.2 ps at FF and 0.0 ps at SS.

Round 2 went on from round 1's extraction. Its repair mended 2 slew misses and 2 setup endpoints (one cell changed in threshold voltage) and inserted 58 hold buffers for 55 endpoints; with the 53 cells beside round 1's net-to-net violations moved, 112 cells were added or changed and 263 nets were routed again. Its routing (16:18 to 17:18, peak 43.3 GB) left 5 violations after its last iteration:

========= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Iteration 0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15    16    17    18    19    20    21
========= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Count     8,653 2,149 1,373 693   564   415   316   311   283   251   180   146   105   25    17    17    5     6     6     7     5     5
========= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

None is left at the channel's north mouth. Three are the M1 spacings against ``u_gate_table.u_icg``'s shapes and one the M2 short beside it, as in round 1, and one is an M3 spacing between ``net24559`` and the north edge of the upper west way (x 113.47, y 131.62 um). Extracted, round 2 met timing: setup +2.8 ps at SS (TNS 0), hold +1.0 ps at FF and +10.7 ps at SS. The stage kept round 2.

``make signoff THREADS=12 ECO_ROUNDS=2 SIGNOFF_FLAGS=--record`` then stopped in the finish stage, before the sign-off command ran, on the placement check after the fillers::

  [WARNING DPL-0005] Overlap check failed (1).
   u_gate_table.u_icg (ICGx4DC_ASAP7_75t_L) overlaps en_table_q$_DFF_P_ (SDFHx1_ASAP7_75t_L)
  [ERROR DPL-0033] detailed placement checks failed.

The read table's root clock gate was ``ICGx4_ASAP7_75t_L`` on the routed database and ``ICGx4DC_ASAP7_75t_L`` after the ECO rounds: a repair had changed it in place. The floorplan places the root clock gates, their enable flops and inverters FIRM at the clock root, and the ECO repair legalizes only PLACED cells, so the wider gate overlapped its enable flop, and the routing violations on its shapes in rounds 1 and 2 came from that overlap. The nets of violations against an instance's shapes were also never routed again, since the driver had taken such violations to be a macro's obstruction beside an abutting neighbour's pin, as in a floorplan that no longer stacks macros without a gap.

Commit 694da81 sets ``dont_touch`` on the FIRM cells in each repair, checks the placement after the repair's legalization, so that an overlap stops the round rather than the finish stage, and routes the nets of violations against an instance's shapes again, with their cells beside them moved like the others. The ECO stage then started again from round 0 (``make eco THREADS=12 ECO_ROUNDS=2``, 17:38 onwards), since every step's scripts had changed.

That first run on commit 694da81 stopped in round 1's repair on the new placement check, which failed on 11 tap cells inside the spreading blockages (DPL-0004); commit 865b735 runs the check after the blockages go. ``make eco THREADS=12 ECO_ROUNDS=2`` on it (17:53 to 19:42) ran round 0's extraction again with the same figures. Round 1's repair gave ``nt_valid``'s register its clock buffer, split one slow clock leaf, mended 14 slew misses, repaired 12 setup endpoints by resizing 9 cells (2 up, 7 in threshold voltage, with the root clock gates held) and inserted 25 hold buffers; 149 cells were added or changed and 351 nets routed again, and the placement check passed. Its routing left 14 violations after iteration 22:

========= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Iteration 0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15    16    17    18    19    20    21    22
========= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Count     9,233 2,297 1,401 749   567   422   357   342   300   287   248   191   108   81    66    59    59    59    42    35    35    14    14
========= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

All 14 lie at the spot of the route stage's 9, within x 119.6 to 125.6 and y 145.4 to 149.5 um: 11 shorts on M2 to M4, two of them against ``VDD`` and ``VSS`` on M4, and three spacings on M3 and M4, two against ``VSS``. The driver kept round 0 and ran no round 2, so the stage's database is the routing itself, whose sign-off is recorded above.

The two runs of round 1 to iteration 22 differ only in the cells that their repairs changed; one ended with 8 violations, four of them at the spot and four at the clock gate that its repair had widened, and the other with 14, all at the spot. The spot lies on the M5 strap pair at x 120.2 um, whose via stacks from M2 to M5 stand on every rail, about 10 um north of the upper west way and 3 um west of the channel's mouth blockage, among the read table's comparators (XOR2 and AND4 or AND5 cells, about 65% of a 10 x 18 um window around it at global route). Moving the 99 cells within 1 um of the 9 violations leaves the spot crowded, so the next change is in the placement, before routing: fewer cells under that strap pair at the channel's north mouth, judged at placement and global route.
