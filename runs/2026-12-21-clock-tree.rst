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

Balancing trials
----------------

A closer look at the split trial showed that the tree builder does not balance the gated branches against each other either. A leaf gate behind ``u_gate_meta`` was clocked at 358 ps and its registers soon after, while the free-running registers sat at 710 ps, so its enable lost 350 ps even with 32 registers or fewer on the gate. ``flow/clock_balance.tcl`` (run by the trials, not yet by the flow) adds BUFx12 stages at the head of every branch that ends early (ahead of its clock gate where there is one, and ahead of single sinks), top down, until each sink of a clock is within a stage and 10 ps of the latest. ``-balance_levels`` was also tried and changed nothing.

Each row is the tree as built, before any repair, on three threads. The first three rows use the stitched placement of d965197, the last three the placement of the current RTL from the full pass. In the last two, placement split the leaf gates to 32 registers and timed their enables with the gates' clock pins 150 ps early (``set_clock_latency -150`` on each leaf gate's CLK, placement only), which placement repair brought to -29.4 ps with ideal clocks.

================================================ ============ ============ ============= ============= ================
Tree                                             WNS, ps (SS) TNS, ns (SS) Hold, ps (FF) Buffers added Hold misses (FF)
================================================ ============ ============ ============= ============= ================
d965197, as built                                -385         -105         -129                        8,250
d965197, as built and balanced                   -284         -83          -96           7,079         8,991
d965197, gates split to 32, balanced             -353         -73          -74           1,301         5,912
current RTL, as built (full pass, before repair) -352         -143
current RTL, early-enable placement, as built    -263         -157         -118
current RTL, early-enable placement, balanced    -204         -83          -95           1,543         1,816
================================================ ============ ============ ============= ============= ================

Balancing cuts the setup TNS by a fifth to a half and takes hold to between -74 and -96 ps. The worst paths are still leaf-gate enables, whose logic (24 cells from ``ret_valid`` or ``pick_entry`` to ``ENA``, about 1,160 ps) leaves nothing for the gate's own subtree. After balancing, 1,400 of 1,460 failing setup endpoints are D pins whose capture clock is within 50 ps of the launch clock, and most hold misses are scan inputs fed from a register on another branch: the branches match at SS and differ by about 100 ps at FF.

The full pass was started before these trials and uses the tree as built. The next pass should split the leaf gates and time their enables early at placement, balance the tree, and order each scan chain by clock branch so that shift paths cross branches only a few hundred times.

