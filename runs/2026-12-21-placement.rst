Placement at timing
===================

The RTL of commit d965197, with the flow of the commit that adds this record, was taken through ``make place`` on eight threads: synthesis in 4 minutes, floorplan and power grid in 3, and placement in 22, of which timing-driven global placement took about 20. Timing is at SS with estimated wires, 5% derates, 38 ps setup uncertainty and ideal clocks.

Cause
-----

On commit 5b1af5a the two worst endpoints ran from the ``dc_ready`` input, which arrives 500 ps into the cycle, through the choice of the next hold-buffer read to the ``ce_in`` pins of the hold macros (-413 ps). Reading the first 500 failing endpoints of that database by start and end point gave the next groups::

    -412.9 dc_ready -> u_return.u_hold1.u_ram
    -161.9 dc_ready -> u_return.pick_valid
    -104.9 u_read_table.serve_entry_q -> u_read_table.check_ok_q
     -99.5 ret_meta -> pick_page -> metadata way state (clk_meta)
     -52.2 ret_meta -> u_metadata.fill_word, u_read_table.refill_codes_q

The waiter check decoded its binary entry number before the 64-to-1 selects of the line and size code, and the command page read decoded the entry after choosing between the issue pick and a returning refill. Neither path had been repaired, since placement ran no timing repair.

Fix
---

The hold read's room check no longer counts the line that leaves in the same cycle, so ``dc_ready`` ends at the output stage. The buffer still delivers one line a cycle to a decompressor that takes one, and a line is delayed by one cycle only when the output stage is full and the decompressor takes a line. The served entry is kept in a one-hot register beside its number, and the page read chooses between two decoded entries. Placement now runs ``repair_timing -setup`` at SS after legalisation, then legalises again.

::

    Design area 24178 um^2 55% utilization.
    place: worst setup slack -0.4 ps, total negative slack -0.4 ps, hold 18.3 ps (ideal clocks)
    place: 96111 instances

================= ======== ========== ========= ========== =========
Commit            WNS, ps  TNS, ns    Hold, ps  Cells      Instances
================= ======== ========== ========= ========== =========
5b1af5a           -413     -17.3      +18.2     83,603     95,335
d965197           -0.4     -0.0004    +18.3     84,154     96,111
================= ======== ========== ========= ========== =========

Timing-driven global placement, whose virtual repair ran twice, left -34 ps. ``repair_timing`` then resized 49 instances (37 of them to LVT), removed one buffer and met every endpoint but one. The last endpoint runs from the registered notice valid through the notice compare to a read-table entry's state. The workload reads 0.580 lines a cycle on this RTL, against 0.582 before.

Not checked
-----------

Twenty-five pins break the 320 ps slew limit by up to 60 ps, because ``repair_timing`` ran after ``repair_design``. The clock tree stage repairs them. Hold was +18.3 ps at SS with ideal clocks only. Scan chains were not stitched in this run, and the floorplan check was not run on this database.
