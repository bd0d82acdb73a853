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
