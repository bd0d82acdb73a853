Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later by reading the plan and the requirements. Each fault below was shown with a failing case and was accepted. The fix is in the specification, and the test or run named in the last column covers it. Runs named ``test=...`` are testbench runs (``make sim``). The Murphi models are run by ``make model`` (Quiberon-CRU model checking).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 8 54 52 57

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - high
     - A two-beat line sent as two speculative commands with one verdict leaves a beat without a verdict, and a command waiting for a ready signal or a prediction in the overflow region breaks the verdict's timing.
     - One command per line of one or two consecutive beats, a credit-based command channel, speculation only with a credit at E4 after an undelayed intake and lookup, home chunk only, verdict at E6.
     - Pipeline model: one verdict per speculative command within 8 cycles, and none for an ID not held. Scheduler model assertions in every testbench run.
   * - DR-2
     - high
     - Hold slots reserved a beat at a time fill with first beats and stop the unit; held beats cap 48-byte pages at 0.51 reads per cycle.
     - One hold slot per read-table entry, holding one aligned line; beats of a command merge in a staging register; the two parts of a split line merge in one of two split registers.
     - Pipeline model deadlock check with two entries and two-beat lines. ``test=mix``: 48-byte pages and an even size mix, each at least 0.6 reads per cycle.
   * - DR-3
     - high
     - A replay reuses an ID whose earlier command is still in DRAM and the stale line is delivered; a land between E1 and E6 still confirmed a read.
     - An ID is reused only after all its beats returned or a cancel for it was sent earlier; each entry counts its beats in DRAM; a mark before the verdict cancels it.
     - ``test=relocation`` (miss with a mispredict, land with beats in DRAM) against the reference model; the scheduler model's ID assertion in every run; message model: two open commands with one ID is an error.
   * - DR-4
     - high
     - After idle the first request's address register sits behind a gate that opens a cycle late; two notices in back-to-back cycles lose the first.
     - Port data registers on the free-running branch behind leaf gates; each root enable is a flop of the raw valids and pending work.
     - ``test=idle``: every root gate closed, then one read to a new address and two back-to-back notices followed by a read of the written line.
   * - DR-5
     - high
     - ``rst_n`` alone in mid-traffic: an old return is taken as a new read's beat, a posted write is forgotten, and a read is lost in the cycle the reset falls.
     - ``rst_n`` is the channel reset; input valids low from assertion until eight cycles after release; ``rq_ready`` falls with the reset.
     - ``test=core_reset`` with the neighbour models reset alongside and a read in the first allowed cycle; ``test=reg_reset`` with accesses just before and after.
   * - DR-6
     - high
     - A read held at intake, or delayed by refill writes, gets its verdict more than 8 cycles after acceptance.
     - Speculate only a read that passed intake and lookup without delay; others send verified commands.
     - ``test=ordering`` (hold by a pending write, back-to-back refills); ``confirm_cycles`` at most 8 in every run.
   * - DR-7
     - medium
     - Eight miss registers cap four reads per page over 1,024 pages at 0.38 reads per cycle.
     - Miss state in the read-table entry; misses to one page wait for one refill.
     - ``test=workload``: four reads per page over 1,024 pages, whose figure ``reads_per_cycle`` must be at least 0.6 (the sign-off goal). It reads 0.606 (runs/2026-12-21-throughput.rst).
   * - DR-8
     - medium
     - A land while a line waits in the output register under back-pressure withdraws it or delivers it twice.
     - Lines complete and verified at a mark keep their data; only beats in DRAM are dropped and replayed.
     - ``test=relocation``: decompressor stall with a land on the page of the waiting line, one delivery per tag.
   * - DR-9
     - medium
     - A replay after a land merges onto the discarded refill and waits for ever.
     - The discarded refill keeps its ID until it returns and takes no new waiters; a new miss starts a new refill.
     - ``test=relocation``: the scheduler holds a metadata return past a land on its page. Message model: the same sequence.
   * - DR-10
     - medium
     - At 250 × 156 um the ways in the centre-east leave about 9 um for the return column.
     - Ways' channel on the vertical centre line with the clock root; return column about 49 um on the east.
     - Floorplan run printing macro origins, the gap to the hold macros and the clock root; the floorplan check in CI asserts the column's width.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 8 54 52 57

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R2-1
     - high
     - A read that proceeded keeps its unverified beat over a land, and the new layout then verifies the wrong line.
     - A relocation start marks every read of the page that is not complete and verified: its beats are dropped and it looks up again after the land.
     - ``test=relocation``, case R2-1 (one-beat and split lines).
   * - R2-2
     - high
     - A read accepted before a relocation start reads a home beat after the engine has rewritten it, at the old offset.
     - The same start mark, so no read of the page uses a location found before the start.
     - ``test=relocation``, case R2-2.
   * - R2-3
     - high
     - A relocation slot reused in the cycle after its land overwrites the page before its cache entry is invalidated.
     - The land clears the page's whole cache set at the edge that frees the slot; replays pass the intake match like new reads.
     - ``test=relocation``, case R2-3.
   * - R2-4
     - high
     - A core reset during idle leaves the registers behind closed root gates unreset, so cached metadata survives.
     - Root enables forced on during the core reset, which is stretched to at least four gated edges.
     - ``test=idle``, case R2-4: reset of an idle unit with a filled cache, then a read of a page with a new layout.
   * - R2-5
     - high
     - A notice or credit in the first cycles after ``rst_n`` rises is lost while the internal reset still runs; initial credits are unspecified.
     - Input valids and credits low until eight cycles after release; the internal reset ends within seven; the unit starts with no credits.
     - ``test=core_reset``, case R2-5; the internal reset ends within seven cycles of release (specification).
   * - R2-6
     - medium
     - A poisoned metadata beat is cached, and later hits deliver another line's bytes without poison.
     - A poisoned refill is never cached; its waiting reads are delivered poisoned.
     - ``test=poison``, case R2-6.

Closure
-------

The sign-off pass on the frozen RTL (runs/2026-12-21-signoff-pass.rst) was read for the cause of each class of miss. The findings below change the flow, the constraints and the tests, and C-10 the RTL as well.

.. list-table::
   :header-rows: 1
   :widths: 7 8 54 52 57

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - C-1
     - high
     - Synthesis gated every enable group of four flops. Enables of about 24 cells of next-state logic then lost their gate's subtree, which the flow answered with 333 split copies, a -150 ps latency at placement and balancing chains.
     - A leaf gate only on eight or more flops with an early enable, on port data and on the free-running clock (66 gates, was 312); no latency offset at placement.
     - runs/2026-12-22-clock-gates.rst: placement -0.7 ps, scan stage -14.8 ps, idle ratio 4.22% at placement.
   * - C-2
     - high
     - The root gates hung on the leaves of one tree over the die, 354 ps after the port, so ``clk`` registers were clocked 699 to 757 ps after it at SS.
     - A trunk from the centre feeds the root gates and the free-running branch, and the builder builds below them.
     - runs/2026-12-22-clock-tree.rst: 428.6 to 520.2 ps at SS; runs/2026-12-22-global-route-timing.rst: 449.2 to 518.3 ps with the scaled wire estimate. The spread (69.1 ps) is still over the aim of 40 ps. runs/2026-12-23-rebuild-and-route.rst: 431.2 to 521.9 ps at SS with wires estimated at 1.25, 90% of the registers within 35.5 ps and the branches' medians within 18.6 ps; the spread lies in the tails of single branches.
   * - C-3
     - high
     - Chains stitched before the tree hopped between branches, and hold repair left 17,459 buffers and -54.7 ps at FF.
     - Chains stitched again on the leaf nets after the tree; hold margin of 10 ps from the measured change to extracted timing.
     - runs/2026-12-22-clock-tree.rst: 2,952 hold buffers, +8.8 ps at FF after the tree; runs/2026-12-22-global-route-timing.rst: 5,162 with the scaled estimate, and -8.3 ps at FF after repair at global route.
   * - C-4
     - high
     - Tiles at 65% and over after the tree carried 1,000 to 2,300 routing violations each.
     - Fewer hold buffers; the capacity held back on M2 to M4 is set by timing at global route (C-11).
     - runs/2026-12-22-clock-tree.rst, density map after the tree; runs/2026-12-22-global-route-timing.rst. runs/2026-12-23-routing-and-eco.rst: detailed routing of the incremental-repair global route fell to 4 violations by iteration 20 and ended after iteration 22; sign-off's DRC and LVS found nothing on that routing.
   * - C-5
     - high
     - Timing was repaired once, after the tree, and extracted setup ended at -129.7 ps.
     - Repair at global route again, outside an incremental routing session, and an ECO stage on the routed database.
     - runs/2026-12-22-global-route-timing.rst: the ECO stage's first round up to its routing, on the sign-off pass's routed database. runs/2026-12-23-routing-and-eco.rst: on the converged routing, round 1 took setup from -156.8 to -109.9 ps before the kernel stopped the one-session stage at 49 GB in its routing; the stage now runs each step in a session of its own, and its routing step has not completed yet.
   * - C-6
     - medium
     - The 16 ``scan_in`` ports drove their first flop with no buffer, and no repair ran after the tree.
     - A buffer at each ``scan_in`` port at stitching, and ``repair_design`` after the tree.
     - runs/2026-12-22-clock-tree.rst.
   * - C-7
     - high
     - Shift timed hold from one clock's registers into the other's crossing flops, and removal from ``rst_n``, as if they were captured.
     - Both resets held inactive in shift, and hold from the other clock cut at the crossing flops' D pins.
     - runs/2026-12-22-shift-exceptions.rst; ``make scan-shift`` with every D pin random, and ``scan-shift-capture-bad``.
   * - C-8
     - medium
     - Yosys merged the words of the RTL's arrays, so the ``rtl`` check paired registers of different elements and left 3,836 unproved.
     - Arrays become registers an element at a time before synthesis.
     - runs/2026-12-22-clock-gates.rst: ``signoff run --only rtl`` proved every point but 13 counters, which rest on random cycles.
   * - C-9
     - medium
     - Mutants 10, 12 and 111 changed outputs that no test checked, and the cycles at which the unit resumes after each reset were not specified.
     - Reset release edges in the interface document, and tests for them and for the three mutants.
     - runs/2026-12-21-mutants.rst: 26 of 30 and 18 of 20.
   * - C-10
     - medium
     - An owner whose refill a start discarded, which then hits on a split line after a second owner's refill, keeps a stale part flag, and its metadata command is taken for a part 1 that holds back a V1 or newest-result command, against the command order of the specification (Issue).
     - Part 1's slot goes only to the data command of a split line whose part 1 is due, ahead of its own entry's metadata command, which then waits for a later slot, and the part flag clears when part 1 is sent or the entry's data is discarded.
     - ``test=ordering,part_order,refill_owner,part_slot``: ``part_order`` fails on the RTL before the fix in 10 of its 36 rounds, with a new miss's metadata command sampled 8 or 9 cycles after its acceptance instead of 6 or 7, and passes after it (runs/2026-12-24-rtl-repairs.rst). ``part_slot`` fails in 2 of its 6 judged rounds on the RTL whose part 1 yielded to its entry's own metadata command, which took the slot after part 0 and put part 1 three cycles late, and passes in all 6 after the fix (runs/2026-12-25-part-slot-and-wide-channel.rst).
   * - C-11
     - high
     - On its own parasitics, global routing of the tree stage's database gave setup WNS -428.5 ps and TNS -706 ns at SS where the placement's estimate gave -0.9 ps: with 0.45, 0.3 and 0.15 of M2 to M4 held back the router detoured, and every repair before it had seen wires about 1.4 times shorter.
     - 0.15, 0.1 and 0.05 held back (0.05 above), the wire estimate scaled by 1.1 up to the tree, and repair on global-route parasitics inside an incremental routing session, so that the nets it did not change keep the routes it timed.
     - runs/2026-12-22-global-route-timing.rst: -110.3 ps with those adjustments on the same database; the flow with all three changes ends global routing at -74.4 ps and TNS -23.1 ns, with hold at -8.3 ps at FF. Setup is still outside the entry condition of detailed routing. runs/2026-12-22-detailed-routing.rst: a second repair there reaches -72.7 ps, and 67 ps of the worst miss is skew between the gated branches of the tree, so the next change is in the tree's balancing. runs/2026-12-22-global-route-repair.rst: balancing again on global-route parasitics gained 1.7 ps before repair and is left off; a fresh routing of every net after the repair had given back most of its gain (-28.6 ps in the repair, -74.4 ps after), and with the repair inside an incremental session global routing ends at -29.3 ps, TNS -2.7 ns and hold +9.9 ps at FF, with 82.5 ps of branch skew still on the worst path.
   * - C-12
     - high
     - The floorplan abutted the stacked macros (two pairs of metadata ways and the two hold macros), so the upper macro's lowest pin touched the obstruction of the one below, and detailed routing kept a metal spacing violation at each pair through all its late iterations.
     - Stacked two rows apart (gaps of 0.576 um between the ways and 0.528 um between the hold macros). ``scripts/check_floorplan.tcl`` now passes a gap under 14 um only where no row reaches into it, as the plan allows for a blocked gap, and fails one with a row in it (``tests/cases/row_in_gap.tcl``, run by ``make check-floorplan``).
     - runs/2026-12-23-routing-and-eco.rst: the three M4 markers at y 84.528 and 72.336 um, and the ``make check-floorplan`` failures of the scratch floorplan. runs/2026-12-23-stacked-gap.rst: the check on the rebuilt stitched placement (the three gaps pass as blocked, a row put into the hold macros' gap fails); that floorplan has not been routed yet.
   * - C-13
     - high
     - Extracted setup of the converged routing was -156.8 ps at SS (TNS -69.8 ns) where global routing had given -29.3 ps: the global-route parasitics were about a tenth lighter than extraction, so repair there closed paths that extraction then failed.
     - Global-route parasitics scaled by 1.13 on M2 to M7, from a comparison of 700 near-critical endpoints on both parasitics.
     - runs/2026-12-23-routing-and-eco.rst: mean difference of extracted and global-route slack 62.2 ps with the platform's figures, 2.3 ps with both scaled by 1.13. The flow with the scale has not run yet.
   * - C-14
     - medium
     - Shift-mode hold after extraction missed by up to 49.9 ps at SS on paths from the ``scan_in`` ports, which the functional constraints that every hold repair uses leave untimed.
     - Every hold repair of the flow frees ``scan_en`` and times the paths from the ``scan_in`` ports with both modes' input budget (``free_shift_paths`` in flow/shift_paths.tcl).
     - runs/2026-12-23-routing-and-eco.rst, scratch sign-off of the routed database. The flow with the change has not run yet.
   * - C-15
     - high
     - Clock slews over the clocks check's 60 ps at TT (146 pins after routing, worst 138.7 ps). The tree stage hung three metadata ways on one leaf net, and each SRAM clock pin is 25 fF, about fifty flops (172.9 ps at ``u_metadata.u_way3.u_ram`` on the tree's estimate); the leaves below the split copies of leaf clock gates spread a dozen flops over most of the die's height, and clones of a gate drive their registers from an ``ICGx1``.
     - Before global routing, each SRAM clock pin gets a buffer of its own fed beside its leaf's buffer (flow/macro_clocks.tcl), and each clock net with a pin over 60 ps keeps its near sinks and puts the far ones under buffers of their own, with a slow net's ``ICGx1`` or ``ICGx2`` sized up to ``ICGx3`` (flow/clock_leaves.tcl); the ECO's repair runs the second on extracted parasitics.
     - runs/2026-12-23-stacked-gap.rst: on the tree's estimate at TT, the SRAM pins from 49.5 to 172.9 ps to 19.9 to 22.0 ps, and 0 clock pins over 60 ps against 105. Not yet measured on a routed database.
   * - C-16
     - high
     - The balancing of the tree placed each delay chain at its load, so a tree buffer in the die's centre drove twelve chain heads spread over the die (654 um of guides); on global-route parasitics their slews reached 592 ps at FF and the first route's hold was -227.2 ps at FF where the tree's estimate had given +9.6 ps. No check read those pins, since the clocks check reads register and SRAM pins only.
     - Each chain stands beside the driver of its load's net, so the driver's net stays short and the chain's last buffer drives the wire to its load alone (flow/clock_balance.tcl).
     - runs/2026-12-23-stacked-gap.rst: the scratch first route and the tree stage run again with the change.
   * - C-17
     - high
     - Placement and the tree stage repaired on wires estimated at 1.1 times the platform's figures, a factor set against global routing before its parasitics were scaled by 1.13 to match extraction (C-13). On the tree stage's database the estimate gave TNS -9.4 ns at SS where the first global route gave -104.4 ns, so global-route repair started from -235.5 ps and ended at -135.8 ps.
     - Wires estimated at 1.25 times the platform's figures (flow/wire_rc.tcl), about 1.1 times 1.13; the estimate at 1.25 gave -81.0 ns on the same database.
     - runs/2026-12-23-wire-estimate.rst: the estimate at 1.1, 1.2 and 1.25 against the first global route, and the rebuild from placement with the new factor (placement -68.1 ps, TNS -37.8 ns, against -90.3 ps and -43.2 ns).
   * - C-18
     - medium
     - A few registers launch most setup misses and are clocked late in their branch: 390 of the 535 endpoints within 20 ps of a miss on the tree's estimate start at ``ret_entry[4]``, clocked at 476.5 ps behind a split leaf gate and two balancing buffers, while the read-table registers that capture them are clocked at about 434 ps. The far-sink buffers of flow/clock_leaves.tcl add a buffer's delay to the registers that they move (the worst global-route path of commit 4a57f3e launches 104.6 ps after its capture).
     - Before the first global route, a register that launches at least five misses on the placement's estimate and has input slack to spare gets a clock buffer of its own fed from further up its branch, without passing a clock gate and never more than 30 ps before the mean arrival (flow/launch_skew.tcl).
     - runs/2026-12-23-wire-estimate.rst: scratch trials on the tree stage's database (TNS -81.0 to -75.3 ns on the estimate at 1.25) and on the global route of commit 4a57f3e (-135.8 to -85.8 ps before repair); the rebuild's global-route stage moved 3 registers.
   * - C-19
     - high
     - Global routing placed critical nets on whatever layer had room, M2 and M3 among them, whose resistance is several times that of the layers above: on the rebuilt tree the first route gave setup WNS -192.7 ps and TNS -95.9 ns at SS, and a buffer on the worst path of commit 4a57f3e took 174.1 ps.
     - Every global routing, the incremental sessions of the repair and the ECO included, runs with ``-critical_nets_percentage 10 -resistance_aware`` (``grt_options`` in flow/config_route.tcl).
     - runs/2026-12-23-wire-estimate.rst: first route -40.9 ps and -6.5 ns with the options on the same database; after repair +0.2 ps, TNS 0, hold +8.1 ps at FF. Extraction of its detailed routing is still to come.
