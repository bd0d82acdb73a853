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

Mutant 28 should fail a waiter check whose line has a size code with bit 1 set and whose prefix holds another code, and mutant 0 a second miss on a page whose owner search is the only way to find the refill. Mutant 31 may only slow the free of an entry. Survivors 7, 10, 12, 14 and 20 are those of the table above.
