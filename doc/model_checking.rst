Quiberon-CRU model checking
===========================

The ordering and replay rules of the unit are checked in two Murphi models before the RTL of intake, read table and locator is written. The message model (``model/cru_messages.m``) treats every message between the unit, the memory scheduler, the write and compaction engine and the decompressor as one atomic step, and a message that the receiving state does not expect is an error. The pipeline model (``model/cru_pipeline.m``) steps the unit one clock edge at a time through the intake register, the verdict pipeline and the read table, with the stalls and bypasses that the specification states (Quiberon-CRU specification, Pipeline, Intake and ordering, Read table). Both are checked exhaustively by rumur at the smallest sizes at which requests collide.

Running the models
------------------

The models are run outside CI. Each verifier is generated with four threads, compiled with ``cc -O2 -mcx16`` and given 300 s. A model passes only when the verifier exits 0 and reports no error. A time-out, a crash, an error trace or a cover that is never reached fails the run. Logs and verifiers are written under ``build/model``.

======================= ======================================================================
Target                  Result
======================= ======================================================================
``make model``          both models as specified, which must pass
``make model-broken``   both models with the relocation start mark removed, which must fail
                        with a counterexample (``make -k`` shows both)
``make model-variants`` every variant below, each of which must end in an error trace, and a
                        one-line summary of each
======================= ======================================================================

The results below are from rumur 2025.02.02 (Debian package) on four threads. Run times varied with the load of the machine over three runs.

========= ============ ============= ======== =============================================
Model     States       Time          Memory   Result
========= ============ ============= ======== =============================================
messages  1,389,198    36 to 41 s    73 MB    no error, liveness proved, every cover reached
pipeline  26,375,932   142 to 161 s  1.9 GB   no error, every cover reached
========= ============ ============= ======== =============================================

The pipeline count includes the states between the three steps in which one cycle's inputs are chosen.

Data abstraction
----------------

Data is reduced to version numbers. Every line has a version that rises at each write post, and the page has a layout number that rises at each relocation land. A command records, when the scheduler takes it, the version of its line if it addresses the line under the current layout and neither the line nor the page is changing. Otherwise, and whenever a post or start arrives while the command is open, its beats are corrupt. A metadata beat likewise carries the layout or is corrupt. A two-beat line whose beats carry different versions is corrupt. At delivery the line must not be corrupt and its version must be at least the version at acceptance, so it is one version of the line that existed between acceptance and delivery. A zero line takes the version current at its lookup, since a write keeps the size code.

Message model
-------------

The unit is one state machine per read-table entry and one cache entry. The transaction layer sends requests, the engine sends write posts, retires, relocation starts and lands, and the scheduler grants credits, takes commands of the three kinds and verdicts, and returns data and metadata beats, poisoned or not, in any order. Refills are written into the cache when they return. Delivery to the decompressor is one step.

============================= ===============================================================
Size                          Value
============================= ===============================================================
read-table entries, tags      2 each, as scalarsets with symmetry reduction
pages, lines                  1 page of 2 lines
layouts                       3 (two relocations)
line shapes                   line 0: one beat, two beats, split. Line 1: zero, split, one beat
writes                        1 per line
poisoned beats                1 per run
credits held                  at most 1
============================= ===============================================================

Pipeline model
--------------

The pipeline model holds the two-entry read table with its flags and beat counts, the skid and intake registers, the notice register N, the relocation and pending-write tables, the cache valid bit and word, the refill register and ``rf_busy``, the credit counter, the command and verdict registers, the return port register, the split register, the output stage, and the stages I1, L1, L2, L3, V1 and V2. Each cycle the environment chooses a request with its prediction, a notice, a returned beat, a credit and ``dc_ready``. The scheduler takes the command and verdict registers at the next edge, and the notice reaches N one edge after it is posted, as at the ports. Replays and the command channel use rotating priority, and a new request takes the lowest free entry.

============================= ===============================================================
Size                          Value
============================= ===============================================================
read-table entries            2
pages, lines                  1 page of 1 line
layouts                       2 (one relocation), the line moving from two home beats to a
                              split line
writes                        1
relocation and write slots    1 each
cache                         1 way of 1 set
skid, output stage            1 entry each
credits held                  at most 1
============================= ===============================================================

The model leaves out poison, zero and one-beat lines, a second line or page, predictor training (the prediction is a free choice at acceptance) and the register port. Poison and the other line shapes are checked in the message model. The two-entry skid, the two-entry output stage and the 63-credit counter are cut to one entry or credit, which removes no ordering case. With two lines and one poisoned beat the model explored more than 100 million states in 10 minutes without finishing, so it was cut to this size.

Properties
----------

=========================================== ======================================== =========================================
Property                                    Message model                            Pipeline model
=========================================== ======================================== =========================================
no two open commands with one ID (DR-3)     error at the scheduler                   error at the scheduler
one verdict per speculative command,        error for a verdict of an ID not held,   the same, and an error when a held command
none for an ID not held (DR-1)              invariant that a held command has its    has no verdict 8 cycles after its request
                                            verdict pending
data                                        checked at delivery                      checked at delivery
exactly one delivery per read               error on a second delivery of a tag      error on a second delivery of an entry
no beat or refill for an ID not open        error in the unit                        error in the unit
deadlock freedom (DR-2, DR-9)               rumur deadlock check and liveness: from  invariants that every busy entry waits on
                                            every state all entries can become free  a stage, an open relocation or write, a
                                                                                     beat in DRAM or an owner of a refill
marks reach reads in every stage            by the data check                        by the data check, with covers for a mark
                                                                                     in L1 and during the lookup
=========================================== ======================================== =========================================

The pipeline model cannot use rumur's deadlock check, because the steps that choose a cycle's inputs always change the state, and its liveness pass did not finish on 26 million states. The invariants state instead that every busy entry is in a pipeline stage, is held by an open relocation or write, has beats in DRAM, waits on an entry that owns the next refill, or waits only for an arbiter with rotating priority. With a scheduler, engine and decompressor that answer eventually, these exclude a deadlock. Covers require that a confirm, a cancel of a marked read and a proceed are sent, that a refill write stalls a read in I1, that a new refill is owned while a discarded one is open, that two-beat and split lines and an old version kept by a read in flight reach the output, and, in the message model, that a line completed by a poisoned refill does.

Decisions for the specification
-------------------------------

The models had to decide the points below, which the specification must state.

1. A relocation start sets a discard flag on the owner's open metadata command, apart from the drop flag, and the flag stays set until that beat returns. A drop flag cleared when the beat count reaches 0 cannot serve, because an owner with no beats in DRAM would clear it at once (counterexamples M4 and P4).
2. The discard flag is set on the owner entry itself, whatever stage its replay is in (counterexample P11).
3. Only a relocation start discards a refill. A write post marks the owner's own read, but the refill is still written and still serves the waiting reads, because a write keeps the size code.
4. The owner flag means that the entry sends, or has sent, the page's next refill. A start clears it. A miss that finds no owner becomes the owner at once and sends its metadata command when its own metadata ID is free, and later misses of the page wait on it. No miss waits on a refill marked for discard (M5 and P5, design-review finding DR-9).
5. A marked entry whose lookup is in flight (E2 to E5, or to E6 for a speculated read) waits for its result edge, discards the result there and only then replays (P8).
6. The compare of N with the L1 register applies lands and retires as well as marks, so a held read that is in L1 when its page lands or its line retires is written as a replay at E2 (P10).
7. The table compare marks an entry whose replay is in I1 or L1, dropping its unverified data and its beats in DRAM. The replay itself is held by the intake match or marked by the L1 compare (P6 and P9).
8. When a mark and a beat that completes the line meet in one cycle, the mark wins, and the read replays.
9. A refill whose beat returns before the start reaches N is written into the cache, because its beat was read before the page moved. The set invalidation at the land removes it, so that invalidation is needed even with the discard (P2).
10. The split register is freed when its line completes or when its entry's data is discarded.
11. A zero line and a line completed by a poisoned refill count as complete and verified for a mark. A read whose beats are still draining after a poisoned refill is not complete, and a mark makes it replay.
12. The entry for a new request is taken when the request enters I1, so that the free-entry count never offers it again.

Counterexamples
---------------

Each variant removes one rule from a model, and each ends in the trace below. Lengths are from single-thread runs, which search breadth first and so give the shortest trace, in steps for the message model and clock edges for the pipeline model. Each trace is a testbench case, with the line checked against the reference model.

============== ======================================================= =========================
Variant        Rule removed                                            Message model, pipeline
============== ======================================================= =========================
1              relocation start mark (``make model-broken``)           M1, 12 steps. P1, 19 edges
2              set invalidation at the land                            M2, 11 steps. P2, 23 edges
3              discard of a refill marked by a start                   M3, 13 steps. P3, 22 edges
4              discard flag apart from the drop flag                   M4, 13 steps. P4, 22 edges
5              no wait on a refill marked for discard                  M5, 17 steps. P5, 14 edges
6              compare of N with the L1 register                       P6, 19 edges
7              mark of an entry whose lookup is in flight              P7, 19 edges
8              wait of such an entry for its result                    P8, 4 edges
9              N in the intake match                                   P9, 19 edges
10             lands and retires in the L1 compare                     P10, 3 edges
============== ======================================================= =========================

Message model:

M1. Read A of line 0 misses and its refill is cached. A's replay hits, and A is about to send its verified command. A relocation start arrives, A sends the command, and its beat is read while the page moves. A delivers a corrupt line.

M2. Read A of line 1, a zero line, misses and its refill is cached. A relocation start and its land make line 1 a split line. A, marked by the start, replays after the land, hits the stale word and delivers zeros.

M3. Read A misses and sends its metadata command. A relocation starts and lands before the beat returns, so the beat was read while the page moved. It is cached, and A's replay hits the corrupt word and reads the wrong beat.

M4. The same sequence as M3 with the drop flag standing for the discard. A has no beats in DRAM, so the flag clears at the start and the refill is cached.

M5. Reads A and B of one page. A misses and sends its metadata command, and a relocation starts and lands. B misses, and A's replay misses, and both wait on A's refill, which is marked for discard. The refill returns and is discarded, and both wait for ever. The trace spends its first eight steps using up the engine's writes and relocations, so that no step is left.

Pipeline model:

P1. Read A, with a correct prediction, misses, so its speculative command gets proceed. The refill returns and A replays. In the cycle that A's replay is in L2, a relocation start is posted and the first beat of A's two-beat command returns. The second beat returns a cycle later, after the start. A's replay hits and matches its prediction, and a line half read from the moving page is delivered.

P2. Read A misses. Its metadata beat returns one cycle before a relocation start is posted, and is written into the cache. The land follows one cycle after the start. A, marked by the start, replays after the land, hits the old word and delivers a line read at the old location.

P3. Read A misses, and its metadata command leaves in the cycle that a relocation start is posted. The land is posted in the next cycle, together with the metadata beat, which was read while the page moved. The beat is cached, A's replay hits the corrupt word, and a corrupt line is delivered.

P4. The same sequence as P3 with the drop flag standing for the discard.

P5. Read A misses, and its metadata command leaves in the cycle that a relocation start reaches N. After the land A replays, misses, finds itself still the owner of the flagged refill and waits. The refill returns and is discarded, and A waits with no owner.

P6. Read A, with a correct prediction, misses and proceeds, and its refill returns. A write post to A's line is in N while A's replay is in L1, with both of A's beats still in DRAM. The beats are read during the write, A's replay hits and matches, and the line is delivered corrupt.

P7. Reads A and B of one line are accepted back to back. A misses and becomes the owner. B is speculated with a correct prediction, and a write post reaches N while B is in V1. Unmarked, B gets proceed, its beats are read during the write, and after A's refill B's replay hits, matches and delivers them.

P8. Read A is in L2 when a write post to its line reaches N. The entry replays at once while its first pass is still in L3, so one entry has two passes in the pipeline, and the first pass's result would overwrite the replay.

P9. A write post and read A of the same line arrive in one cycle. Without N in the intake match A is not held. It is speculated, proceeds and reads its beats during the write, and after the retire and the refill it delivers them.

P10. A write post and read A of its line arrive in one cycle, and A is held. The retire reaches N while A is in L1. A is written into the table as held after the retire has passed and waits for ever.

P11. Found along the way with an earlier version of the pipeline model, in 37 edges, not the shortest. Entry B owns a refill whose command is open, and its replay is in L1 when a relocation start reaches N. The L1 compare marked the read but did not set the discard flag, the metadata beat read during the relocation was cached, and a later read delivered a corrupt line.

What is not checked
-------------------

Reset, the register port, clock gating, predictor training, the size mix and throughput are outside both models. Neither model has more than one page, so the set invalidation of other pages at a land and the metadata beat shared by two pages are not exercised. The message model has no timing, so the 8-cycle verdict bound and the same-cycle races are checked only in the pipeline model, which has no poison, zero lines or one-beat lines. The pipeline's deadlock freedom rests on the wait-for invariants and on fair neighbours, not on a liveness proof.
