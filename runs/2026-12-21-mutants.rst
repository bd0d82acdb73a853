Mutation check
==============

``signoff run --only lock,design,bench,coverage,mutants`` stopped before it drew a mutant: with no mutant on, ``test=workload`` did not pass on the RTL as Yosys reads it::

    %Error-DIDNOTCONVERGE: tb/cru_tb.sv:1: NBA region did not converge after '--converge-limit' of 100 tries

Cause and fix
-------------

The loop was in the testbench. ``assign pins.rq_ready = rq_ready`` wrote a member of the interface that the test classes read, and Verilator marks such a member as changed at every write, changed or not. On the Yosys netlist it merged that copy into the block that computes ``rq_ready`` from ``pins.rst_n``, which then woke itself for ever. A debug build of the check's own Verilator command showed the trigger on every pass (virtual interface member ``cru_tb_pins.rq_ready``). The four outputs that the classes read are now copied by a process that waits for a change.

With the loop gone, three runs still failed on the Yosys netlist because no read was ever speculated. Yosys turns the part-select write of the predictor's training word in ``cru_locator`` into a negative offset, which Verilator evaluates as zero. The word is now written slot by slot. Synthesis had handled the old line correctly, so the netlist does not change in function.

Result
------

The check then ran to the end, with the testbench made stronger against the survivors of the first draw: every write and relocation slot holding a read, misses in every entry (served, mispredicted and poisoned), split lines in every entry, and two new checks from the specification (part 1 of a split line is the next verified command after part 0, and a line completed by a poisoned refill is delivered as zeros). Each new check was seen to fail on its mutant.

=============================== ================ ============
Bar                             First full draw  Final
=============================== ================ ============
All modules, 26 of 30 needed    17 of 30         24 of 30
Control logic, 14 of 20 needed  15 of 20         17 of 20
=============================== ================ ============

The run took 16 minutes on four threads, 944 s of it in mutants. Lock, design, bench and coverage passed (99.4% of lines, 98.9% of branches). It was made on a copy of the configuration whose design file pointed at the locator as changed here, before the change was committed.

Survivors
---------

The first bar still misses by two. No test can tell the six survivors from the design:

======= ========================================================================================
Mutant  Why no output changes
======= ========================================================================================
7       a root-gate enable held on, which costs only power
10      the metadata land check, redundant because a refill of a landing page is always stale
12      a reset synchronizer bypass, which changes only when the reset ends, within the
        specification's bound
14      the register side's echo of the core reset, which allows a repeated access that the
        specification allows
18      ``!drop_q`` in the stored-part flag, which the lookup result clears before any use
20      the clear of the part flag, which the lookup cycles also do
======= ========================================================================================

The control-logic survivors 95, 99 and 110 change no output either. The item stays in ``signoff/pending`` with these figures. Gate-level simulation was not run.

After the throughput changes
----------------------------

The throughput changes (runs/2026-12-21-throughput.rst) moved the draw. ``.ci/run`` on commit 0738087 caught 20 of 30 over all modules and 17 of 20 in control logic. Five survivors are new, and no test answers them yet:

======= ========================================================================================
Mutant  Change
======= ========================================================================================
0       the owner-search term ``!nt_valid & owner_q[e]`` stuck at 0 (``search_l3_q``)
18      ``search_same_l3`` inverted in the same search
23      the lookup result inverted as the condition of the part flag's update
28      bit 1 of the served entry's size code stuck at 0 in the waiter check
31      the early free of a delivered entry (``no_beats[e] & !meta_send_q[e]``) stuck at 0
======= ========================================================================================

In this draw, survivors 7, 10, 12 and 14 are those of the table above, and survivor 20 is the ``!drop_q`` mutant that the table lists as 18.

After the new checks
--------------------

Three cases from the specification were added to ``tb/cru_tb_tests.sv``, and each failed on its mutant, both on the check's own mutated netlist and on a hand-mutated copy of the RTL, before it passed on the design:

======= ============ ==========================================================================================
Mutant  Run          Case
======= ============ ==========================================================================================
0, 18   ``full``     Misses of eight new pages in consecutive cycles become owners, moved through entries 0 to 61
                     by spacer reads with a long return. Each must send its own metadata command while the other
                     refills are held, and a later miss of each page must wait on its open refill.
28      ``ordering`` Speculated misses whose predicted code differs from the page's codes in bit 1 alone must
                     replay after the refill, so the delivered line matches the reference model.
31      ``full``     With 63 entries held, a read waiting on the full table must be taken no later than the edge
                     that puts the zero line of the one free entry on ``dc_valid``, in each of the 64 entries.
======= ============ ==========================================================================================

The first failures were ``misses from entry 12: 2 metadata commands for page 22a0a56 while its refill was open, not one`` (mutant 0), ``misses from entry 0: no metadata command for page 244a209 in 100 cycles`` (18), six line mismatches in ``ordering`` (28) and ``the waiting read was taken 2 cycles after the zero line in it reached dc_valid`` (31).

``signoff run signoff/cru.toml --only bench,coverage,mutants -j 4`` on the design with these tests then gave:

=============================== ==========
Bar                             Result
=============================== ==========
All modules, 26 of 30 needed    24 of 30
Control logic, 14 of 20 needed  17 of 20
Coverage, lines and branches    99.2% and 98.7%
=============================== ==========

Survivor 23, the lookup result inverted as the condition of the part flag's update, changes no output. The flag then clears during the lookup cycles rather than at the result, and it is read in between only when an owner entry is picked for a metadata command after a second owner of the same page has refilled it; even there, only the mutant follows the order that the specification gives. With 7, 10, 12, 14, 20 and 23 all unable to change an output, no test can reach 26 of 30 on this draw, and the item stays open.
