Quiberon-CRU specification
==========================

Quiberon-CRU is the compressed-memory read unit of one DDR5-6400 channel of the CXL memory expander. It accepts one read per core cycle from the CXL.mem transaction layer, predicts where the compressed line lies in DRAM, and sends a speculative read to the memory scheduler while the metadata lookup runs. The lookup then confirms or cancels that read, or lets it proceed while the metadata is fetched. Returned beats are aligned to byte zero and passed to the decompressor. The block is built in ASAP7 at 800 MHz from RVT and LVT cells, without SLVT.

The ports, registers and the behaviour seen at them are specified in the interface document (Quiberon-CRU interface). This document specifies the data format, the pipeline and the units behind the ports, and derives the main sizes and margins.

Level, clocks and modes
-----------------------

The design is one flat level, ``cru``, with two clocks and two resets.

========== =========== ========= ==============================================================
Clock      Port        Period    Domain
========== =========== ========= ==============================================================
core       ``clk``     1.25 ns   everything except the register port side of the crossing
register   ``reg_clk`` 10 ns     register port side of the crossing, asynchronous to ``clk``
========== =========== ========= ==============================================================

========== ============= ================================================================
Reset      Port          Scheme
========== ============= ================================================================
core       ``rst_n``     asserted asynchronously, released through six flops on ``clk``
register   ``reg_rst_n`` asserted asynchronously, released through two flops on ``reg_clk``
========== ============= ================================================================

The core reset synchronizer has six stages rather than two. The last four stages stretch the internal reset, so that every gated clock branch sees at least four edges with reset asserted (see Clocking and power). The internal core reset therefore ends at most seven ``clk`` edges after ``rst_n`` rises, which is inside the eight-cycle quiet time that the interface gives the neighbours. Only the reset synchronizers use asynchronous flops. Every other register has a synchronous reset, or none for pure data, because ASAP7 has no scan flop with an asynchronous reset. ``scan_mode`` bypasses both synchronizers.

============ ===================================== =================================================
Mode         Clocks                                Case analysis
============ ===================================== =================================================
``func``     ``clk`` 1.25 ns, ``reg_clk`` 10 ns    ``scan_mode`` = 0, ``scan_en`` = 0
``shift``    both 10 ns from one tester clock      ``scan_mode`` = 1, ``scan_en`` = 1,
                                                   ``rst_n`` = 1, ``reg_rst_n`` = 1
============ ===================================== =================================================

The tester holds both resets inactive through shift. In shift every scan flop takes its scan input, so hold from the other clock into the D pins of the register port's crossing flops is not timed there. The scan shift simulation drives every D pin at random while it shifts.

Scan uses 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), stitched by location after placement and again on the leaf nets of the clock tree, each from a buffer at its ``scan_in`` port. A chain never passes from ``reg_clk`` flops to ``clk`` flops without a lockup latch, and never ends on a synchronizer's first stage. Clock gates take ``scan_en`` on their test enable.

Data format
-----------

A host page is 4 KiB (64 lines of 64 bytes). For a request address A (``rq_addr[32:0]``, a 64-byte line address), the page number is P = A[32:6] (27 bits) and the line index is L = A[5:0]. The set index of the metadata cache is P[5:0] = A[11:6].

Each line has a 3-bit size code.

===== ===== ===== ==== ==== ==== ==== ==== ====
Code  0     1     2    3    4    5    6    7
Bytes 0     8     16   24   32   40   48   64
===== ===== ===== ==== ==== ==== ==== ==== ====

Code 0 is an all-zero line and needs no DRAM read. Lines are packed in index order, so the byte offset of line L is the sum of the sizes of lines 0 to L-1. The offset is at most 4,032 and a multiple of 8.

Bytes 0 to 1,023 of the packed page lie in the home chunk, the 16 beats at DRAM beat address 16·P. Bytes from 1,024 on lie in the page's overflow region, which starts at the overflow pointer (a 32-bit beat address). A line at offset O with size S covers beat O/64 to beat (O+S-1)/64 of the packed page, so one beat or two. The beat address of packed beat k is 16·P + k for k < 16 and pointer + k - 16 otherwise.

A line is read in one of three ways.

=================== ============================================= ===================================
Case                Condition                                     Commands
=================== ============================================= ===================================
one region          both beats in the home chunk or both in       one command of one or two beats
                    the overflow region
split               first beat is home beat 15, second beat is     two verified commands, one beat each:
                    overflow beat 0                                part 0 (home beat 15), then part 1
zero                code 0                                        none
=================== ============================================= ===================================

The two commands of a split line are sent one after the other, without waiting for the first to return, and the line is assembled in a split register (see Return).

The metadata of two pages shares one DRAM beat at beat address ``META_BASE`` + P[26:1], where ``META_BASE`` is a register. The even page (P[0] = 0) has bytes 0 to 31 of the beat and the odd page bytes 32 to 63. In the 256 bits of one page, the size code of line L is at bits 3L+2 to 3L, the overflow pointer at bits 223 to 192, and bits 255 to 224 are zero.

Pipeline
--------

A read moves through a fixed pipeline after the intake register. The edges are counted from the edge that accepts the request on ``rq_`` (E0).

====== ====== ==========================================================================================
Edge   Stage  Work in the cycle that follows the edge
====== ====== ==========================================================================================
E0     I1     request in the intake register; 81-way match; predictor and metadata macros addressed from
              the register
E1     L1     macros read; read-table entry allocated; tag compares on the macro outputs, way select,
              predictor slot select
E2     L2     predicted offset L × size and predicted beats; first half of the prefix sum
E3     L3     speculative command built and its credit taken; second half of the prefix sum; owner
              search
E4     V1     speculative command on ``sc_cmd_*``; true offset, size and beats; comparison; verified
              command of a hit that was not speculated, or metadata command of a miss, taken
E5     V2     verdict chosen, including relocation and write marks on the entry
E6     out    verdict on ``sc_vrd_*``, sampled by the scheduler at E7
====== ====== ==========================================================================================

Nothing after I1 stalls, so a speculative command always leaves three edges after its read leaves I1, and its verdict two edges later. Counted from acceptance to the scheduler's sample, a speculated read is confirmed, cancelled or let proceed in 7 cycles, or in 8 when a replay took I1 in the cycle after its acceptance. A read that waited longer is not speculated.

Intake and ordering (``cru_intake``)
------------------------------------

Requests enter a one-entry skid register and then the intake register (I1). ``rq_ready`` is a flop output, gated by the internal core reset so that it falls with ``rst_n`` at once. It is high only while the skid has room and the read table has a free entry for the request beyond those already promised to requests in the skid and in I1 (``free_count``, a registered count from the read table, and ``free_soon``). A request accepted at the next edge takes its entry two edges later at the earliest, so an entry that is delivered in this cycle with no beat and no metadata command left open already counts for it. The read table announces such an entry on ``free_soon`` in the cycle of its delivery and adds it to ``free_count`` from the edge that frees it, a cycle before its count of free entries sees it. Both leave out a line that meets a relocation start or a write post in the same cycle, which keeps the notice compare off ``rq_ready``. A new request therefore never waits inside the unit for an entry, and a full table holds requests back in the transaction layer, where their wait does not count against the verdict bound. A request accepted while I1 is free and the skid is empty goes straight into I1.

I1 is the single way into the lookup. It holds either a new request or a replay of a read-table entry. A new request is allocated the entry offered on ``free_entry`` at the edge that it leaves I1. I1 takes, in order of priority, the request in the skid, a replay, and a request arriving on ``rq_``. A replay is offered only while the skid is empty (``rp_ready``), so it delays a new request by one cycle at most, and the skid empties at every edge. A refill write does not take the lookup from I1 (see Metadata cache), so I1 leaves at every edge.

Notices are registered in the notice register N in the cycle that they arrive, and the tables are written from N one edge later. The relocation table has 32 entries (page numbers) and the pending-write table 48 entries (line addresses), indexed by ``wn_slot``. A start writes its entry valid with the page, a post writes its entry valid with the line, and a land or retire clears its entry.

The match for the read in I1 is computed in one cycle against the table state after N, so that a notice and a request in the same cycle are ordered notice first:

* any valid relocation entry with the read's page, other than the entry that N lands in this cycle;
* any valid pending-write entry with the read's line, other than the entry that N retires in this cycle;
* N itself, when it is a start of the read's page or a post of the read's line.

A matched read is held. It is not held in I1, which would block every later read: it still leaves I1 and takes its read-table entry, but with ``lk_held`` set, so that the lookup result is ignored and the entry waits in the held state. Any later land of its page or retire of its line (seen by the read table on N) makes the entry replay, and the replay is matched again in I1. A read that matches a second pending write is therefore held again until that write retires as well.

A new request is clean (``lk_clean``) when it was not held and left I1 no more than two edges after its acceptance edge. Only clean reads can be speculated. A read that left I1 one cycle late has its verdict sampled 8 cycles after acceptance, which is the bound.

Size predictor (``cru_predictor``)
----------------------------------

Two ``fakeram_256x64`` banks hold 2,048 entries of 16 bits. The bank is P[0], the word is P[8:1] and the slot within the 64-bit word is P[10:9]. An entry holds a partial tag P[21:11] in bits 15 to 5, a size code in bits 4 to 2 and a 2-bit confidence in bits 1 to 0. The bank selected by the read in I1 is read in the same cycle as the metadata ways, and the whole 64-bit word is passed to the locator.

A prediction is made when the tag matches, the confidence is 2 or 3 and the code is not 0. The predicted offset is L × size(code), the predicted size code is the entry's code, and the predicted beats follow from them as in Data format.

While ``CONTROL.TRAIN_ENABLE`` is set, the predictor is trained by every lookup that hits in the metadata cache, including a lookup marked while in flight. A held read does not train it, because its lookup result is ignored. The prediction was right when the tag matched and the predicted offset and code equal the true ones. The new entry is:

* right: confidence increased by one, saturating at 3;
* wrong, tag matched and confidence above 0: confidence decreased by one;
* otherwise: tag of the page, the line's true code, confidence 1.

Training writes the whole 64-bit word read at L1 with the slot replaced, so a second update of the same word in flight can be lost. The predictor is a hint, so this is accepted. Writes wait in a two-entry training queue and are written in a cycle when the bank is not read; a training write that finds the queue full is dropped. A word that is unchanged is not written.

Metadata cache (``cru_metadata``)
---------------------------------

Four ``fakeram7_64x256`` ways hold 64 sets. A cached word holds the size codes in bits 191 to 0, the overflow pointer in bits 223 to 192 and the tag P[26:6] in bits 244 to 224. Valid bits (4 × 64) and a per-set victim pointer (2 bits, advanced on each refill of the set) are flops.

A lookup reads all four ways at the address P[5:0] of I1. At L1 each way's tag is compared with P[26:6] and gated by its valid bit, and the lowest matching way is selected (``md_hit``, ``md_codes``, ``md_ptr``). Two ways can hold the same page after two refills of it, and they then hold the same data.

A refill presented on ``rf_*`` in cycle t is registered at edge t+1 and written at edge t+2 into the set's victim way, with its valid bit set. Each way has its own port, so the refill write takes only the victim way: the other three ways are read for the lookup in I1 in the same cycle, and that lookup treats the victim way as not matching. The victim way is about to lose its old page, and the refilled page is not yet visible to a lookup in that cycle, so either outcome is a miss that the read table handles. A lookup whose I1 cycle is t+2 or later sees the new word. The valid bit of the refilled way is set one edge after the write, and a lookup in that cycle takes it from a bypass register, which keeps the victim-way logic off the valid-bit array.

A relocation land invalidates the cache at once, with no lookup slot. When N holds a land, the four valid bits of the set P[5:0] of its page are cleared at the next edge. Up to three other pages of that set lose their entries and refill again, which is rare beside the cost of a relocation. Because the whole set is cleared at the edge that frees the relocation entry, no read of the page can look up between the land and the invalidation, and the relocation slot can be reused in the next cycle.

Locator and verify (``cru_locator``)
------------------------------------

The locator carries each lookup from L1 to V2. At L1 it selects the predictor slot and forms the prediction, and registers the metadata word. At L2 it forms the predicted offset and beats, and sums the masked size units (size / 8) of lines 0 to L-1 in eight groups of eight. At L3 it adds the eight group sums, giving the true offset, and takes the true size code of line L. At V1 it registers the true location (offset, code, case, beat addresses) and compares it with the prediction.

A read is speculated when all of the following hold at L3:

* it is clean and ``CONTROL.SPEC_ENABLE`` is set;
* the predictor made a prediction, and the predicted line lies wholly in the home chunk (offset + size ≤ 1,024);
* a credit is held (the speculative command takes it at E4).

The speculative command has kind speculative, ID {0, 0, entry}, the predicted beat address 16·P + offset/64 and the predicted beat count.

For a speculated read the verdict leaves at E6:

============================================================= ============
Lookup result at V2                                           Verdict
============================================================= ============
entry marked by a relocation start or write post (see below)  cancel
hit, true offset and code equal the prediction                 confirm
hit, otherwise (a zero line included)                          cancel
miss                                                           proceed
============================================================= ============

A mark that N applies in the cycle of V2 counts as well. After a confirm the returning beats are verified data. After a cancel the scheduler returns nothing, and the read goes on as a hit that was not speculated. After a proceed the beats return unverified and are held until the refill has been looked up again.

Read table (``cru_read_table``)
-------------------------------

The read table has ``OUTSTANDING`` entries, one for each read from allocation to delivery. An entry holds the request (address and tag), its state, the prediction, the true location once known, a count of its beats in DRAM (0 to 2), an open flag for its metadata command, and these flags:

============== ================================================================================================
Flag           Meaning
============== ================================================================================================
speculated     a speculative command was sent
verified       the data of the line's commands is known to be at the true location
drop           returning data beats are dropped; set by a mark or a mismatch, cleared when the count reaches 0
discard        the open metadata command returns a word that must not be cached; set by a relocation start,
               cleared only when that metadata beat returns
owner          this entry sends or has sent the page's next refill, and a miss on the page may wait on it
poison         a returned beat of the line was poisoned
============== ================================================================================================

Its main states are: held, waiting for a refill, replay (asking for I1), issue (a verified command to send), data (commands sent, beats awaited), complete (line in the hold buffer or the output), and draining (delivered, IDs still open). An entry is freed when it has been delivered and none of its IDs is open: its beat count is 0 and its metadata command has returned.

Allocation. A new read is given its entry at E1 and the entry is written from the L1 register (``lk_*``) at E2. In cycle E1 the L1 register is compared with N as if it were an entry already, for marks and for releases by a land or retire alike, so that no notice falls between I1 and the table, and ``free_entry`` never offers the entry in L1 again. A replay is written back into its entry the same way.

Lookup results. A held read (``lk_held``) enters the held state at E2. It waits until N shows a land of its page or a retire of its line, and then replays. The result of every other lookup is written into its entry at E6, together with the verdict and any mark seen at V2, so a verified command of a cancelled read leaves at E7 at the earliest:

* hit, zero line: the line is complete with zero data.
* hit, not speculated or cancelled: the entry sends verified commands for the true location. A hit that was not speculated sends its verified command from V1 already, so that it is on ``sc_cmd_*`` at E5, when no speculative command takes the channel, a credit is held, its entry has no beat in DRAM and no unverified data, its line is neither a zero line nor split, and no mark reached it before V1. Otherwise it sends it from the issue state. The beats of a command sent from V1 are counted with the result at E6, and a mark seen at V1 or V2 sets the drop flag then.
* hit of a replay after a proceed: the true location is compared with the prediction. If it matches, the entry becomes verified, and a line whose beats have all returned is ready for delivery. Otherwise the drop flag is set, and once the beat count is 0 the entry sends verified commands.
* miss: the entry looks for an owner of the page. If there is one it waits for that refill. Otherwise it becomes the owner and sends a metadata command (ID {1, 0, entry}, address ``META_BASE`` + P[26:1], one beat) once its own metadata ID is free. An owner that waits for its own ID to close is still the owner, and the refill that it waits for is never one marked for discard (DR-9). The search compares the page with the owners in the table at L3, borrowing the notice comparators, so a notice in that cycle leaves it without an owner. The result of a read ahead that makes its entry the owner of the same page is added at each later edge. A new read that missed sends its metadata command from V1 already, so that it is on ``sc_cmd_*`` at E5, when the search found no owner and no notice took it, the read at V2 is not a miss of the same page, no mark reached the read before V1, no speculative command takes the channel and a credit is held. It is then the owner at E6, and a start from V1 on discards its refill as for any owner.

Refills. When the owner's metadata beat returns, its owner flag is cleared and one of three things happens:

* discard flag set: the beat is discarded and the discard flag is cleared (a relocation start marked the page while the command was open). Only a start discards a refill. A write post marks the owner's own read, but its refill still serves the reads that wait on it;
* poisoned: the word is not cached. The owner and every entry waiting on it complete with poison once their beat counts are 0, and a later read of the page fetches the metadata again;
* otherwise: the page's half of the beat is presented on ``rf_*`` and is also kept in the read table's refill register. The owner and every entry waiting on it are then served one per cycle from that register. An entry that was speculated and proceeded is verified at once when every size code of lines 0 to L equals its predicted code, because its predicted offset and size are then the true ones. Every other such entry replays. The compare for a served entry is registered and applied one cycle later, so a served entry becomes verified or replays two cycles after it is picked. A new refill replaces the register's contents, and entries of the older refill that are still unserved replay, as do they when a metadata beat meets a start of its own page in the same cycle. This keeps most misses of a page that is visited by several reads in a row out of the lookup slot (DR-7).

A beat that is not discarded also drops a metadata command that the owner queued behind it, since the refill serves the owner as well. Only a later miss of the owner's read makes it the owner again and sends a new command.

Marks. The read table compares N with every entry in the cycle that N is valid:

====================== ============================================ ====================================================
Notice                 Entries affected                              Action
====================== ============================================ ====================================================
relocation start       same page, not complete and verified          set drop; the entry replays once its count is 0
write post             same line, not complete and verified          set drop; the entry replays once its count is 0
relocation land        held entries of the page                       replay
write retire           held entries of the line                       replay
====================== ============================================ ====================================================

A mark applies in every state of the entry, a wait for a refill included, and to an entry whose replay is in I1 or L1. A start also sets the discard flag of an owner whose metadata command is open and clears its owner flag. A mark also discards any unverified data of the entry, so its replay is treated as a read that was never speculated. A marked entry whose lookup is still in the pipeline waits for that lookup's result edge (E6), ignores the result and then replays, so that an entry is never in the pipeline twice. When a mark and the last beat of a line arrive in the same cycle, the mark wins. A zero line and a line completed by a poisoned refill count as complete and verified, except that a read still waiting for its beats after a poisoned refill is marked like any other. A split register is freed when its line completes or its data is dropped. A marked entry's replay is matched again in I1, so it is held until the land or retire and then looks up the metadata anew. A marked owner's refill is discarded when it returns, and because the mark cleared nothing else, a new miss on the page finds no owner and starts a new refill (design-review finding DR-9). A line that was complete and verified when the mark arrived keeps its data and is delivered once (DR-8).

Replays. One entry in the replay state is offered to I1 each cycle on ``rp_*``, chosen by a rotating priority. A replay is never speculated.

Issue (``cru_issue``)
---------------------

The credit counter starts at 0 after reset, counts ``sc_credit`` pulses and is decremented by each command sent. It holds up to 63 credits. One command is sent per cycle. A command is sent only with a credit in hand, so it never waits once sent. The channel is taken in this order:

#. the speculative command of the read at L3
#. the verified command of a hit that was not speculated, or the metadata command of a new read that missed, at V1 (see Lookup results)
#. the command of the newest lookup result that needs one, which is the metadata command of a new owner or the one-region verified command of a hit
#. one entry in the issue state, chosen by a rotating priority, with its next command (a metadata command, a one-region verified command, or part 0 or part 1 of a split line)

The newest result's command is held from E6 in a register of the read table, while its entry still asks for that command, until it is sent or a newer result replaces it. The rotating choice skips that entry meanwhile. Unlike the rotating choice, this register and the command from V1 need no cycle to read the entry, so a command from the register can be on ``sc_cmd_*`` at E7 and one from V1 at E5. Part 1 of a split line still takes the slot after its part 0, which only a speculative command can take before it. An entry whose part 1 is due sends it ahead of its own next metadata command, which waits for a later slot.

A command ID is {metadata flag, part, entry}. The count of beats in DRAM rises by the command's beats when a data command is sent, falls by one for each returned beat, and is set to 0 when a cancel is sent. An ID is therefore reused only after every beat of its earlier command has returned or a cancel for it was sent in an earlier cycle (DR-3).

Return (``cru_return``)
-----------------------

The read return port is registered on the free-running clock behind a leaf gate. A data beat for an entry with the drop flag is discarded, and only its count falls.

Each line is aligned on arrival. The beat is rotated down by O mod 64 bytes, where O is the true offset, or the predicted offset while the line is unverified. For a line that spans two beats, line bytes 0 to 63 - (O mod 64) come from the first beat and the rest from the second. The two beats of one command return on consecutive cycles and merge in a staging register. The two parts of a split line are sent in consecutive command slots and return in either order and far apart, so they merge in one of two split registers, taken when part 0 is sent and freed when the line is complete. A split line waits to send until a split register is free. Bytes of the line from its size on are zero.

A returned beat is checked against its entry in the cycle after it is registered (R1), and aligned, merged and written to the hold buffer or the output one cycle later (R2), so a line that goes straight leaves on ``dc_*`` three cycles after its last beat on ``rr_``. A complete, verified line goes straight to the output when the output stage, with any line already on its way there from R2 or from a hold-buffer read, holds at most two lines, even while other lines wait in the buffer, because a line that always passed through the buffer would cost a write and a read and cap delivery near half a line per cycle. Any other complete line is written into its entry's slot in the hold buffer, and lines leave the buffer in rotating order. The hold buffer is two ``fakeram7_64x256`` macros, together one 512-bit slot per entry, so that it adds no limit and cannot deadlock (DR-2). A write has priority over a read for the delivery queue, since returns cannot wait. The tag of a line in R1 is read from its entry by a port of its own, apart from the tag of a hold-buffer read, so a read arriving in the same cycle does not send the line to the buffer.

Lines ready for delivery are read from the hold buffer into a three-entry output stage, which drives ``dc_*`` and absorbs ``dc_ready``. A hold read is started only when the output stage has room for it without counting the line that leaves in the same cycle, so ``dc_ready`` stops at the output stage and never reaches the macro enables. The buffer still delivers one line a cycle to a decompressor that takes one a cycle. ``dc_size`` is the line's size code. A poisoned line, or a line completed by a poisoned refill, is delivered with ``dc_poison`` set; such a line's data is zero when the refill was poisoned. An entry is delivered exactly once, and counts as delivered when its line enters the output stage.

Register port (``cru_regs``)
----------------------------

Control and status registers and the event counters are on ``clk``. The access crosses in both directions with a toggle handshake: the register side toggles a request flag, which is synchronized by two flops into ``clk``, and the core side performs the access and toggles an acknowledge flag, which returns the same way. Address, write data and read data are held stable by their own side while the toggle crosses, so they are sampled without synchronizers. The scheme is that of the synchronization section of the GRLIB Ethernet transmitter (greth_tx).

Each side's handshake flags are cleared while either reset is asserted, through a synchronized copy of the other domain's reset. The register side keeps the pending access in its own registers and starts the handshake only when both sides are out of reset and idle. An access that was interrupted by a core reset is therefore started again and completes after the core reset ends. A register write repeated that way is harmless, because no register has a side effect on read.

Clocking and power
------------------

The ``clk`` tree has a free-running branch for the port registers, the idle detector, the register crossing and the root gate enable flops. Five integrated clock gates (``ICGx4``) near the clock root drive the gated branches:

================= =================================== ==========================================================
Gate              Branch                              Enable flop samples
================= =================================== ==========================================================
``u_gate_tables`` relocation and pending-write tables ``wn_valid``, reset
``u_gate_pred``   predictor                           ``rq_valid``, intake and read-table busy, training queue, reset
``u_gate_meta``   metadata cache and locator          ``rq_valid``, ``wn_valid``, ``rr_valid``, a registered
                                                      metadata beat, intake, read-table, refill and pipeline
                                                      busy, reset
``u_gate_table``  read table and issue                ``rq_valid``, ``wn_valid``, ``rr_valid``, ``sc_credit``, intake,
                                                      read-table, pipeline and return busy, reset
``u_gate_ret``    return path and hold buffer         ``rr_valid``, return and read-table busy, reset
================= =================================== ==========================================================

Each enable is a flop, so a gated branch first ticks in the cycle after an input arrives, which is the first cycle in which its logic needs a clock (DR-4). The wide port data registers (``rq_``, ``wn_``, ``rr_``, ``dc_``) sit on the free-running branch behind leaf gates enabled by their valid. Synthesis adds leaf gates for other register groups with a shared enable.

Every enable is forced on while the internal core reset is asserted, and the reset is stretched to at least four edges after the enable flops have opened the gates. Registers behind a closed gate are therefore reset even when the unit was idle when ``rst_n`` fell.

Idle means no request, notice, return, credit or register access, with the clocks running. All five gates are then closed, and only the free-running branch toggles.

Sizes and margins
-----------------

The derivations below use the figures of the first synthesis where they exist, and the run that produced each figure is named in runs/.

Throughput. An entry lives from allocation to delivery. For a speculated hit that is about 4 + 2 + 80 + 4 = 90 cycles: 4 from allocation until the scheduler samples the speculative command, 2 in which the scheduler holds it until its verdict, an 80-cycle memory round trip counted from the scheduler's issue to the first returned beat, and 4 from that beat to delivery. With ``OUTSTANDING`` entries the read table sustains ``OUTSTANDING`` / 90 reads per cycle, 0.71 at 64 entries and 0.6 at 54, which is the smallest table that meets the floor of 0.6 reads per cycle. A miss holds its entry for a second round trip, so misses lower this figure. The memory delivers one beat per cycle, so at 0.6 reads per cycle the mix may average at most 1.6 beats per read. Three properties of the testbench's workload (``test=workload``) decide its rate. The misses of its measured window are of pages whose predictor entries are trained, its memory round trip is 40 to 200 cycles (80 on average), and the decompressor is ready in 95% of cycles.

The workload, with one metadata read in 3.5 reads, brings an entry round every 106 cycles, 103 of them from allocation to free, so 64 entries give 0.606 reads per cycle there (Workload throughput record of 2026-12-21). ``OUTSTANDING`` is therefore 64, the largest of the supported sizes (54 to 64), although 64 entries gave 81,982 cells and 53 gave 75,276 in the first synthesis, both above the planned 50,000 (First synthesis record of 2026-12-20).

Verdict bound. A clean read is accepted at E0 and its verdict is sampled at E7, or at E8 when a replay delayed it by one cycle in the intake. Both lie within the scheduler's bound of 8 cycles, and every longer wait removes the read from speculation.

Outline. The outline is frozen at 270.432 x 169.020 um (core 268.272 x 166.860 um, 1.6:1), derived at a starting utilization of 53%. The eight macros take 10,741 um2 of it (six ``fakeram7_64x256`` of 33.25 x 46.8 um and two ``fakeram_256x64`` of 16.72 x 42.0 um). The standard cells of the current netlist take 14,416 um2 after the swap to scan flops (Part 1 ahead of its own metadata command, and a wider channel between the ways), so the starting utilization is 56.2%, a miss of the target by more than the floorplan check's tolerance of one point. The cells grew by the enable multiplexers that synthesis keeps in front of flops whose enables arrive late, where it formerly put leaf clock gates (Leaf clock gates on early enables only, Rule).

Pins. The block has 1,319 signal pins.

========== ==================================================== =======
Edge       Interfaces                                           Pins
========== ==================================================== =======
north      ``rq_`` (51) in the west half, ``dc_`` (534) in the  585
           east half
south      ``sc_`` (56) in the west half, ``rr_`` (523) in the   581
           east half, ``rst_n`` and ``clk`` at the centre
west       ``wn_`` (42) in the upper half, ``rg_`` (75),         153
           ``reg_clk`` and ``reg_rst_n`` in the lower half,
           scan (34)
========== ==================================================== =======

The densest stretch is ``dc_`` with 534 pins along 132 um, about one pin in every 0.25 um on M5. Pins on the north and south edges are on M5, and those on the west edge on M4.

Power and IR drop. The estimate for the IR drop uses 4 mW for each macro (32 mW in all) and the standard-cell power of the workload, which has not been measured yet. The grid is fed from M9 straps over the whole block, and the limit is 3% of the supply per rail.
