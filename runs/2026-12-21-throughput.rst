Workload throughput
===================

The workload run of the testbench (``test=workload``, seed 1) was traced cycle by cycle on the RTL of commit d965197 and on that RTL with the changes below. A probe module in a local copy of the testbench top logged every acceptance, lookup result, command, returned beat, delivery and read-table state change, and each entry allocated in the measured window of the second pass was followed from its allocation to its free. The probe is not part of the repository.

Cause
-----

At commit d965197 the workload gave 0.580 reads per cycle, so an entry came round every 110 cycles. It spent 106 of them from allocation to free, of which 80 are the scheduler's mean latency, and 4 more between its free and its next allocation. Three waits stood out beside the memory latency:

* A freed entry was first counted by the registered count of free entries, and ``rq_ready`` is a flop behind that count, so it took four cycles to reach a new read.
* A metadata command left 8 cycles after the miss was known at V2, and a verified command of a hit that was not speculated 7 cycles after V2. Both waited for the entry state to be written, for the registered rotating choice, and behind every speculative command.
* A verified line that completed while a hold-buffer read was arriving went into the hold buffer, because both needed the same entry lookup for their tag. This sent 423 lines of the 3,297 in the window through the buffer, at 4 to 5 cycles each.

Fix
---

* The read table counts an entry that its delivery frees, with no beat and no metadata command open, through a flop of its own from the edge that frees it, and announces it on ``free_soon`` in the delivery cycle, so that ``rq_ready`` rises at the next edge.
* A hit that was not speculated sends its verified command from V1 when its entry has no beat open and no unverified data. A new read that missed sends its metadata command from V1 when the owner search, which now runs at L3, found no owner.
* The newest lookup result that still needs a command (a metadata command of a new owner, or a one-region verified command) offers it from a register of its own, ahead of the rotating choice.
* A line in R1 reads its tag by a port of its own, so it goes straight to the output beside a hold-buffer read.

The gain of each change was measured by taking it out of the final RTL again, over seeds 1 to 32 of the workload:

==================================================== ================ ========
Change taken out                                     reads_per_cycle  Gain
==================================================== ================ ========
none                                                 0.6027
free count through its own flop, and ``free_soon``   0.5948           0.0079
``free_soon`` alone                                  0.5997           0.0030
both commands from V1                                0.5998           0.0029
metadata command from V1 alone                       0.6004           0.0023
verified command from V1 alone                       0.6002           0.0025
straight delivery beside a hold-buffer read          0.5999           0.0028
command register of the newest lookup result         0.6008           0.0019
all of them (commit d965197)                         0.5810           0.0217
==================================================== ================ ========

Seed 1 alone moves by up to 0.006 between versions of the RTL that differ in no cycle of a read's average life, so the figure of one seed is read together with the mean.

The first version sent the metadata command from L3 or V1 without the owner search. It added 0.003 more, but it broke the sharing of one refill by the reads of a page (DR-7), and ``test=ordering`` and ``test=poison`` failed::

    ERROR cycle 5757 (time 7196250): refill register: 2 metadata commands for the page instead of one refill
    ERROR cycle 2808 (time 3510000): R2-6: the read after a poisoned refill did not fetch the metadata again

The search was therefore moved to L3, with the owner made by a read ahead of the same page added at each edge after it. The testbench of commit c0151e1, which checks that part 1 of a split line follows its part 0 with nothing but a speculative command between them, failed in eight of its twelve runs with the commands from V1 and the register before part 1::

    ERROR cycle 635 (time 793125): part 1 ID 5c at 90000246 is not the next command after its part 0 of cycle 630

Part 1 now goes ahead of both. An owner compared first when its own refill returns, a hold-buffer read announced as free a cycle earlier, and a refill owner offered for replay at once added less than 0.001 together and were not kept.

Results
-------

::

    workload: 8192 reads delivered, 20.13 bytes and 1.080 data beats per read, 0.292 metadata commands per read
    FIGURE reads_per_cycle 0.606
    FIGURE confirm_cycles 8

=========================================================== ========= =======
Mean over the window of seed 1, cycles                      d965197   after
=========================================================== ========= =======
acceptance to lookup result                                 5.1       5.2
acceptance to metadata command, misses that own the refill  13.2      7.6
acceptance to verified command, hits not speculated         12.4      7.0
later of metadata and data return to delivery, speculated   6.0       5.5
misses
free to next allocation                                     4.1       2.4
allocation to free, speculated hits (55%)                   92.1      89.7
allocation to free, hits not speculated (16%)               95.7      92.6
allocation to free, speculated misses (20%)                 121.7     115.6
allocation to free, misses not speculated (8%)              193.4     187.4
allocation to free, every entry                             106.2     103.2
reads per cycle, seed 1                                     0.580     0.606
reads per cycle, mean of seeds 1 to 32                      0.581     0.603
=========================================================== ========= =======

Every run of ``make sim`` passed, with ``confirm_cycles`` at 8 or less, and so did seeds 1 to 3 of every other run, in which the probe also checked that each new read found a free entry in I1. With the testbench and the beat-count fix of commit e1a0120 and the training-word write of commit e7d6af3 merged in, as the repository holds them, all twelve runs passed, as did seeds 3 to 8 of each, and seed 1 of the workload still gives 0.606. ``mix`` gave 0.647 reads per cycle against 0.629 before. The remaining cycles are the memory latency and its queue, the second round trip of a miss that was not speculated, and the wait of a speculated miss for the later of its two returns.

Timing and size
---------------

Synthesis gave 87,891 cells against 84,154 at commit d965197. The RTL, before that merge, was placed with the flow of commit 138640b on two threads::

    Design area 24697 um^2 55% utilization.
    place: worst setup slack 2.2 ps, total negative slack 0.0 ps, hold 18.4 ps (ideal clocks)
    place: 101351 instances

Placement meets timing at SS, but only after a setup repair that had more to do than on the RTL of commit d965197 in the same flow:

=============================================== =========== ===========
After legal placement, before ``repair_timing``  d965197     this RTL
=============================================== =========== ===========
worst slack, ps                                 -105        -381
total negative slack, ns                        -23.9       -159.0
failing endpoints                               560         1,473
instances resized by the repair                 35          500
of them swapped to LVT                          29          356
=============================================== =========== ===========

A run without the metadata command from V1 and without the part 1 priority gave -241 ps before the repair and +1.4 ps after it, so those two cost about 140 ps of the worst slack before the repair. The worst endpoint before the repair was a read-table entry state on this RTL and the metadata refill register in that run. Which of the other changes costs the rest was not measured. Should the clock tree or routing run short of slack, the metadata command from V1 is the change to take out first. The clock tree, routing, hold at FF and sign-off were not run on this RTL.
