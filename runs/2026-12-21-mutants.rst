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

Reset release and the last survivors
------------------------------------

The draw on commit 0738087 left 7, 10, 12, 14, 20 and 23 over all modules and 96, 101 and 111 in control logic. Each was read against the RTL. Three of them can change an output under inputs that the specification allows, and now have tests. The other six cannot.

Survivor 12 is listed under the net name ``u_regs.u_core_reset_sync.rst_n_in``, but that net is ``core_rst_n``, and the mux that the mutant forces is the one of the six-stage core reset synchronizer ``u_core_reset``. With it, the internal core reset ends as soon as ``rst_n`` rises. The interface document had not fixed when the unit resumes after a reset, so nothing caught this. Its new section (Quiberon-CRU interface, Reset release) now gives the edges of the RTL. ``rq_ready`` rises at the eighth ``clk`` edge after ``rst_n`` rises, and credits count from the seventh. An access that waits through either reset starts at the third ``reg_clk`` edge after the later release and is acknowledged at the seventh. These figures meet the specification. The bench now checks ``rq_ready`` at every edge up to the ninth after each core reset, and a model of the register side in ``cru_tb.sv`` holds ``rg_ack`` of every access in every run to its edge. The tests also cover both resets together, released in either order, a read during a register reset, and the first command after a core reset, which is served by the only credit given at the first allowed edge.

=========== ================= ==========================================================================================
Mutant      Run               Case that answers it
=========== ================= ==========================================================================================
10          ``relocation``    The refill of a page of set S is written while N holds the land of a page of set S + 32,
                              with the land moved across the write in five steps. The refilled page must stay cached,
                              so the miss sends one metadata command and a later read none.
12          every run         ``rq_ready`` and ``rg_ack`` at the edges that Reset release gives
111         ``ordering``      A write post reaches a speculated read in each cycle from L1 to V2, and the verdict must
                              be cancel. In the L1 cycle only the lookup pipeline sees the post.
=========== ================= ==========================================================================================

The check's own runs of the caught mutants failed with::

    ERROR cycle 56 (time 69375): rq_ready high at clk edge 3 after rst_n rose, before the ninth
    ERROR cycle 7569 (time 9461250): land of set 46 2 cycles after the refill beat of set 14: 2 metadata commands for the refilled page, not one
    ERROR cycle 2924 (time 3654375): verdict kind 0 for tag 001d, whose line was posted or page started at cycle 2918 before V2

Each new check was also run on a hand-mutated copy of the RTL outside the repository, and each failed there. A bypass of the register side's own synchronizer of the core reset (``u_regs.u_core_reset_sync``) gave ``rg_ack high at reg_clk edge 6 after the core reset ended and 7 after reg_rst_n rose, 3 edges after the register side could first start the access, not 4``. Three more copies were used: a free count reset to 64 (``rq_ready`` one edge early), credits counted four edges late (the first command 8 cycles after its read, not 5 or 6), and ``rq_ready`` gated by ``reg_rst_n`` (``rq_ready low during a reset of the register side alone``).

No test can tell these survivors from the design:

======= ===========================================================================================================
Mutant  Why no output changes under the specification's inputs
======= ===========================================================================================================
7       ``en_meta_q`` held on. At every edge where the real enable would close ``u_gate_meta``, every register
        behind it already holds its next value, because the enable samples the cause of each load a cycle
        ahead. Only power changes.
14      ``u_core_reset_echo`` held high. The core side could then serve a request flag toggled before the core
        reset. With ``rst_n`` low for the specification's four ``clk`` cycles, the register side clears that flag
        before the fifth ``clk`` edge after the release, so the synchronizer already shows it cleared when the
        core side leaves reset. A run with ``rst_n`` low for 3.5 ns, outside the specification, did show it
        (``META_BASE`` read back 12345678 instead of 0 after the reset). Runs at 4.8 ns and 6.0 ns did not.
20      ``!drop_q`` left out of the stored-part flag. The flag is then set by a dropped beat of a split line, but
        it is read only for beats that are kept and is cleared by the entry's next lookup result, which a
        dropped entry always reaches before it sends a command again.
23      The part flag is cleared during the lookup cycles instead of at the result. It is read there only when
        the entry is picked for a metadata command. That needs an owner whose refill was discarded by a start,
        which then hits on a split line after a second owner's refill, sends both parts and is marked again
        before its discarded metadata beat returns. The design then treats the metadata command as a part 1
        and holds back a V1 or newest-result command, against the command order of the specification (Issue).
        The mutant keeps that order, so a test that catches it would fail the design.
96      ``rr_valid_q`` without its reset. ``rr_valid`` is low from the assertion of ``rst_n`` until eight cycles
        after its release, so the register loads 0 at every edge of the reset either way.
101     The staging register is also written with the second beat of a two-beat command. By then its own line
        has been merged, and the next two-beat line writes its first beat there before its second beat reads
        it, because the beats of one command return on consecutive cycles.
======= ===========================================================================================================

``signoff run signoff/cru.toml --only lock,design,bench,coverage,mutants -j 2`` on the work tree with these tests and the RTL of commit 0738087 took 23.5 minutes, 1,408 s of it in mutants:

=============================== ================ ================
Bar                             Before           After
=============================== ================ ================
All modules, 26 of 30 needed    24 of 30         26 of 30
Control logic, 14 of 20 needed  17 of 20         18 of 20
Coverage, lines and branches    99.2% and 98.7%  99.2% and 98.7%
=============================== ================ ================

Lock, design, bench and coverage passed. Mutants failed only on its pending item, because nothing failed under ``cru:mutants`` any more, so that row was removed from ``signoff/pending``. Gate-level simulation was not run. The departure from the command order found for survivor 23 was read from the RTL and has not been simulated.
