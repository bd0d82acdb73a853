Quiberon-CRU interface
======================

Quiberon-CRU has six interfaces on the core clock ``clk`` (800 MHz) and a register port on ``reg_clk`` (100 MHz, asynchronous). Every signal is sampled or launched on the rising edge of its clock. Edge figures count rising edges of the named clock, and a signal at edge n is the value that edge n samples. The data format (pages, size codes, home chunk, overflow region and metadata beats) is given in the specification (Quiberon-CRU specification, Data format).

Ports
-----

============================== ===== ====== ==========================================================================
Port                           Dir   Width  Meaning
============================== ===== ====== ==========================================================================
``clk``                        in    1      core clock
``rst_n``                      in    1      core and channel reset, active low
``reg_clk``                    in    1      register port clock
``reg_rst_n``                  in    1      register port reset, active low
``rq_valid``                   in    1      read request valid
``rq_addr``                    in    33     64-byte line address (P = [32:6], L = [5:0])
``rq_tag``                     in    16     request tag, returned on ``dc_tag``
``rq_ready``                   out   1      the unit accepts a request at this edge
``dc_valid``                   out   1      line valid
``dc_data``                    out   512    line aligned to byte 0; bytes from the line's size on are zero
``dc_tag``                     out   16     the request's tag
``dc_size``                    out   3      the line's size code
``dc_poison``                  out   1      the line is poisoned
``dc_ready``                   in    1      the decompressor takes the line at this edge
``sc_cmd_valid``               out   1      command valid
``sc_cmd_addr``                out   32     DRAM beat address of the first beat
``sc_cmd_beats``               out   1      0: one beat, 1: two consecutive beats
``sc_cmd_id``                  out   8      command ID {metadata, part, entry[5:0]}
``sc_cmd_kind``                out   2      0: speculative, 1: verified, 2: metadata
``sc_credit``                  in    1      one credit returned
``sc_vrd_valid``               out   1      verdict valid
``sc_vrd_id``                  out   8      ID of the speculative command
``sc_vrd_kind``                out   2      0: confirm, 1: cancel, 2: proceed
``rr_valid``                   in    1      returned beat valid
``rr_id``                      in    8      command ID
``rr_beat``                    in    1      0: first beat, 1: second beat
``rr_data``                    in    512    beat data
``rr_poison``                  in    1      the beat is poisoned
``wn_valid``                   in    1      notice valid
``wn_kind``                    in    2      0: write post, 1: write retire, 2: relocation start, 3: relocation land
``wn_slot``                    in    6      write slot 0 to 47, or relocation slot 0 to 31
``wn_addr``                    in    33     line address of the write, or any line of the relocated page
``rg_req``                     in    1      register request
``rg_write``                   in    1      1: write, 0: read
``rg_addr``                    in    8      word address (byte address bits 9 to 2)
``rg_wdata``                   in    32     write data
``rg_ack``                     out   1      access complete
``rg_rdata``                   out   32     read data, valid with ``rg_ack``
``scan_in``                    in    16     scan chain inputs
``scan_out``                   out   16     scan chain outputs
``scan_en``                    in    1      scan shift enable, 0 in functional mode
``scan_mode``                  in    1      scan test mode, 0 in functional mode
============================== ===== ====== ==========================================================================

Byte k of a beat on ``rr_data`` (a metadata beat included) and of the line on ``dc_data`` is bits 8k+7 to 8k.

Transaction layer requests
--------------------------

A request is transferred at an edge where ``rq_valid`` and ``rq_ready`` are both high. Once ``rq_valid`` is raised, ``rq_addr`` and ``rq_tag`` are held until the transfer. ``rq_ready`` may fall while ``rq_valid`` is high. The unit accepts one request per cycle while it has room, and every accepted request is delivered exactly once on ``dc_``. Tags are not interpreted, and two requests in flight may carry the same tag, although the testbench never does so.

Decompressor
------------

A line is transferred at an edge where ``dc_valid`` and ``dc_ready`` are both high. Once ``dc_valid`` is raised, the unit holds it and ``dc_data``, ``dc_tag``, ``dc_size`` and ``dc_poison`` until the transfer or a core reset. Lines are delivered in any order, not in request order.

A delivered line is the line's content at some moment between the request's acceptance and its delivery, as described in Ordering, and is never a mix of two versions. A zero line (size code 0) is delivered as 512 zero bits with ``dc_size`` 0. When ``dc_poison`` is set, ``dc_data`` and ``dc_size`` carry no meaning.

Scheduler commands, credits and verdicts
----------------------------------------

The scheduler returns one credit per cycle at most on ``sc_credit``. After reset the unit holds no credits. The unit counts up to 63 credits, so the scheduler must never let the unit hold more than 63. The unit sends a command (``sc_cmd_valid`` for one cycle) only with a credit in hand, so a command is never stalled.

The scheduler issues a verified or metadata command to DRAM as it wishes. It holds a speculative command until its verdict, which arrives exactly two cycles after the command (command in cycle t, verdict in cycle t+2). On confirm or proceed it issues the command. On cancel it issues nothing and returns nothing. Every speculative command gets exactly one verdict, and a verdict names only a speculative command that the scheduler holds. At most one verdict is given per cycle.

A command of two beats reads two consecutive beat addresses. Its beats return on consecutive cycles, first beat first (``rr_beat`` 0 then 1). Beats of different commands may return in any order and with any latency. An ID is sent again only after every beat of its earlier command has returned, or after a cancel for it was sent in an earlier cycle, so the scheduler never holds two commands with one ID.

Read return
-----------

The scheduler returns every beat of every issued command on ``rr_`` (no back-pressure). A metadata command returns one beat, which holds the metadata of the page pair (the specification, Data format). ``rr_poison`` marks a beat whose data is corrupt.

A poisoned data beat makes its line poisoned. A beat that is dropped (see Ordering), or discarded as unverified data, does not poison the line. A poisoned metadata beat is never cached: every read waiting for it is delivered poisoned, and a later read of the page fetches the metadata again.

Write and compaction notices
----------------------------

The write and compaction engine posts one notice per cycle at most. Notices cannot be refused. The engine follows these rules, which the testbench asserts:

* It posts a write (kind 0) before it changes the line in DRAM, and retires it (kind 1) once the new line can be read through the scheduler. A write keeps the line's size code.
* It posts a relocation start (kind 2) before it changes any beat of the page, its overflow region or its half of the metadata beat, and the land (kind 3) once all of them can be read through the scheduler.
* A slot is reused only after its retire or land. A page has at most one open relocation.
* ``wn_addr`` carries the line's address on a post and on its retire, and an address within the page on a start and on its land.

Register port
-------------

The register side starts an access by raising ``rg_req`` with ``rg_write``, ``rg_addr`` and ``rg_wdata``, and holds all four until it samples ``rg_ack`` high. ``rg_ack`` is high for one ``reg_clk`` cycle, with ``rg_rdata`` valid in that cycle for a read. ``rg_req`` is then low for at least one cycle before the next access. When no reset intervenes, ``rg_ack`` is high at edge 5, where edge 1 is the first ``reg_clk`` edge that samples ``rg_req`` high. ``rg_ack`` falls at once with either reset.

============ ============= ====== ========== ==========================================================
Address      Name          Access Reset      Contents
============ ============= ====== ========== ==========================================================
0x000        VERSION       RO     0x00010000 design version
0x004        CONTROL       RW     0x3        bit 0 SPEC_ENABLE: speculate reads; bit 1 TRAIN_ENABLE: train the predictor
0x008        META_BASE     RW     0          DRAM beat address of the metadata region
0x00C        STATUS        RO     0          bits 6 to 0: read-table entries in use
0x010        READS         RO     0          requests accepted
0x014        SPECULATED    RO     0          speculative commands sent
0x018        CONFIRMS      RO     0          confirm verdicts
0x01C        CANCELS       RO     0          cancel verdicts
0x020        PROCEEDS      RO     0          proceed verdicts
0x024        REPLAYS       RO     0          replays through the intake register
0x028        REFILLS       RO     0          metadata commands sent
0x02C        POISONED      RO     0          lines delivered with poison
============ ============= ====== ========== ==========================================================

Bits that a register does not name (``CONTROL`` bits 31 to 2, ``STATUS`` bits 31 to 7) read as 0 and ignore writes. Counters are 32 bits and wrap. A write to a read-only register is ignored, and a read of an unlisted address returns 0. All registers are on the core side and are reset by the core reset.

A request uses the values of ``CONTROL`` and ``META_BASE`` in force, which are the reset values until software writes them. ``META_BASE`` is written only while ``STATUS`` reads 0.

Resets
------

``rst_n`` is the channel reset. The transaction layer, the memory scheduler and the write and compaction engine are reset with it. ``rst_n`` must be held low for at least four ``clk`` cycles. ``rq_valid``, ``rr_valid``, ``wn_valid`` and ``sc_credit`` must be low from the assertion of ``rst_n`` to edge 8 after its release (see Reset release). ``rq_ready``, ``dc_valid``, ``sc_cmd_valid`` and ``sc_vrd_valid`` fall asynchronously with ``rst_n``, so no transfer takes place at these ports once a reset has begun. ``rq_ready`` rises when the unit can accept a request. After a core reset the unit holds no credits, no read, no notice and no cached metadata, and the registers hold their reset values.

A core reset leaves the contents of the predictor as they are. They are arbitrary after power-up and decide only which reads are speculated.

During a core reset the register port gives no acknowledge. An access that is waiting or in progress completes after the core reset ends.

A reset of ``reg_rst_n`` alone leaves the core state alone. ``rg_ack`` is low during it. An access that the core side had started is completed there and its result is discarded. After ``reg_rst_n`` rises, the register port starts a new access only when both sides of the crossing are idle.

Reset release
-------------

The unit resumes at fixed edges after each reset. Edges are counted on the named clock from the rise of the reset port, and the first rising edge after the rise is edge 1. These are the figures of the RTL. In silicon a rise inside the setup or hold window of a synchronizer flop can be taken one edge later.

After ``rst_n`` rises, the core side resumes at these ``clk`` edges:

================================ ======= ============================================================
Event                            Edge    Remark
================================ ======= ============================================================
internal core reset, last edge   6       the core logic runs from edge 7
``sc_credit`` counted            7       a credit at this edge or later is kept
``rq_ready`` high                9       a request can be accepted from edge 9, the first edge at
                                         which ``rq_valid`` may be high
================================ ======= ============================================================

A single credit granted at edge 9 serves a request accepted at edge 9 without delay. The scheduler samples its speculative command at edge 14 or, for a miss that is not speculated, its metadata command at edge 15.

The register side runs from ``reg_clk`` edge 3, with edges counted as in the table below. An access whose ``rg_req`` is high at edge 3 starts there, and ``rg_ack`` is high at edge 7. For an access whose ``rg_req`` is first high at a later edge, that edge is its edge 1, as in normal operation.

======================== ================================================ ==================================
Reset released           ``reg_clk`` edges counted from                    ``rg_ack`` of a waiting access
======================== ================================================ ==================================
``rst_n`` alone          ``clk`` edge 6 after the rise of ``rst_n``        edge 7
``reg_rst_n`` alone      the rise of ``reg_rst_n``                         edge 7
both                     whichever of the two comes later                  edge 7
======================== ================================================ ==================================

The register port figures hold when ``reg_rst_n`` has been low for at least one ``reg_clk`` cycle. A reset of ``reg_rst_n`` alone changes neither ``rq_ready`` nor the credits.

Ordering
--------

The outcome wherever two requests can meet on one address or resource:

=============================================== ====================================================================
Case                                             Outcome
=============================================== ====================================================================
notice and request in the same cycle             the notice is ordered first
read accepted after a write post to its line     held until the retire, then returns the new line
read accepted after a relocation start           held until the land, then looks up the new metadata
read in flight at a write post to its line,      keeps its data (the old line)
its line complete and verified
read in flight at a write post to its line,      drops any beats in DRAM and reads again after the retire (the new
otherwise                                        line)
read in flight at a relocation start of its      as for a write post, at the granularity of the page, with the land
page                                             in place of the retire
speculated read marked before its verdict        verdict cancel
land and the metadata cache                      the page's cache set is invalidated at the edge that frees the
                                                 relocation slot, so the slot can be reused in the next cycle
metadata refill in flight at a start of its      discarded when it returns; a later miss on the page sends a new
page                                             metadata command
two reads of one line                            independent; delivered in either order
lookup slot                                      a refill write first, then the intake register (replays before new
                                                 requests)
command channel                                  the speculative command first, then part 1 of a split line after
                                                 its part 0, then a verified or metadata command that a read sends
                                                 four cycles after its acceptance, then the command of the newest
                                                 lookup result, then other commands in rotating order (the
                                                 specification, Issue)
hold buffer port                                 writes of returned lines first, then reads for delivery
ID reuse                                         only after every beat has returned or a cancel was sent earlier
=============================================== ====================================================================

A read that is in flight when its line is written or its page relocated therefore returns the line as it was at acceptance if it had completed, and otherwise the line as it is after the retire or land. Either way it is one version of the line.
