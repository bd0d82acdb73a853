Clock tree of the placed design
===============================

The first clock tree was built on the stitched placement of the RTL of commit d965197 (``4_scan.odb``, WNS -7 ps at SS with ideal clocks) with ``clock_tree_synthesis`` from a BUFx24 root buffer in the centre channel, BUFx12 elsewhere, clock wires estimated on M5, and the SRAM clock pins taken off before the tree and hung on the nearest leaf net of their own register tree after it. Timing is at SS with estimated wires and propagated clocks.

Cause
-----

With propagated clocks the worst endpoints are the enable pins of leaf clock gates::

    clkbuf_leaf_64_clk_root_regs/Y ...  783.7 ^ ret_valid$_SDFF_PN0_/CLK
    ... 24 cells of enable logic ...   2015.1 v _145729_/ENA (ICGx1_ASAP7_75t_L)
    u_gate_table.u_icg/GCLK            1490.1
    _145729_/CLK                       1628.5
                                       -452.1   slack (VIOLATED)

The tree builder balances the free-running registers against the deepest gated branch, which passes a root gate, a tree over the 1,810 loads of ``clk_table``, a leaf gate and that gate's own subtree. It adds a chain of 16 or 17 delay buffers (about 400 ps) after the root buffer on the free-running branch, so that every register is clocked 700 to 785 ps after the clock pin. The leaf gates themselves are clocked 100 to 620 ps after it, depending on their place in the gated trees, and a gate's enable, which synthesis takes straight from the register's next-state logic, loses the difference. With ideal clocks the same paths met timing.

Trials
------

Each trial built the tree on the same database and reported timing before any repair, on three or four threads.

============================================== ======== ========== ========= ==================
Tree                                           WNS, ps  TNS, ns    Hold, ps  Failing endpoints
                                                                   (FF)
============================================== ======== ========== ========= ==================
as built by the flow                           -385     -105       -129      1,587
``-no_insertion_delay``                        -356     -225       -239      1,899
leaf gates split to 32 registers or fewer      -458     -156       -152      1,686
both                                           -310     -229       -207      1,969
============================================== ======== ========== ========= ==================

Splitting the leaf gates that synthesis gave up to 549 registers (``flow/gate_split.tcl``, 333 copies) did not shorten the balanced latency, which is set by the root gates' trees rather than by the leaf subtrees. Without insertion-delay balancing the free-running registers are clocked early and the gated ones late, so the worst paths move to those that leave a gated register for a free-running one.

The flow's own clock-tree stage, with ``repair_timing`` after the tree, improved the first tree from -385 ps to -130 ps in 1,130 iterations over 40 minutes and was stopped. Its hold repair then inserted 12,800 buffers while one scan path on ``reg_clk`` stayed at -126 ps, and was stopped too. The full pass of the same day therefore started its routing from the tree as built, without repair.

Next
----

The leaf gates' enables must come from registers or from short logic, or the gated registers must be clocked late by design (useful skew), so that a gate and the registers that drive its enable are clocked within about 100 ps of each other. The root gates' enable registers already sit beside their gates, and their paths met.
