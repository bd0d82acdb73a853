Padding, balancing at global route and incremental repair
=========================================================

Cause
-----

The flow of commit 021a1d1 ends global routing at setup WNS -74.4 ps and TNS -23.1 ns at SS (runs/2026-12-22-detailed-routing.rst), against the entry condition of detailed routing of about -20 ps. That record put 67 ps of the worst miss on skew between gated branches of the tree, and the detailed-routing violations on the densest tiles. Three changes were tried here, each from a saved database of a rebuild of commit ecc1801 in a scratch folder (trials on seven or ten threads, side by side):

1. cell padding in global placement, against the density of the tiles with the most routing violations;
2. the gated branches balanced again on global-route parasitics;
3. repair at global route inside an incremental routing session, so that the nets it did not change keep the routes that it timed.

The rebuild's stages gave the figures of the six- and twelve-thread runs to the last digit (placement -36.9 ps and TNS -7.8 ns, tree -37.8 ps, TNS -5.0 ns and hold +9.9 ps at FF, 130,075 instances).

Padding in global placement
---------------------------

Global placement with one site of padding on either side of each cell and a target density of 0.65 (0.60 and no padding in the flow). The placer reported 60.7% utilization with the padding counted. ``scripts/density_map.tcl`` on the stitched placement, north at the top:

Flow (no padding, 0.60)::

      y  140.1    25%   50%   49%   54%   59%   55%   56%   60%   48%    5%
      y  112.3    57%   45%   54%   56%   49%   47%   58%   64%   59%    5%
      y   84.5    56%   55%   56%   60%   70%   60%   41%   43%   51%     -
      y   56.7    54%   54%   54%   57%   72%   72%   39%   48%   54%     -
      y   28.9    55%   54%   56%   58%   48%   47%   55%   52%   55%     -
      y    1.1    44%   41%   53%   59%   59%   60%   48%   35%   23%    3%
    density_map: 49.2% of the free core area over all tiles

Padding 1, 0.65::

      y  140.1    35%   55%   53%   52%   53%   55%   56%   58%   59%   26%
      y  112.3    49%   43%   49%   49%   44%   45%   54%   57%   60%   40%
      y   84.5    50%   49%   50%   51%   58%   56%   51%   55%   46%     -
      y   56.7    48%   49%   50%   53%   66%   87%   51%   51%   50%     -
      y   28.9    50%   49%   52%   50%   42%   46%   46%   51%   45%     -
      y    1.1    43%   48%   54%   55%   56%   56%   59%   53%   46%   16%
    density_map: 49.9% of the free core area over all tiles

The cells spread into the east corners (3 to 5% became 16 to 40%), but the south half of the centre channel rose from 72% to 87%. Timing:

================================ ============== ==============
Stage                            Flow           Padding 1, 0.65
================================ ============== ==============
Placement, WNS / TNS             -36.9 / -7.8   -53.4 / -12.8
Tree before setup repair         -124.2 / -96.3 -137.0 / -143.8
Tree after repair, WNS / TNS     -37.8 / -5.0   -105.1 / -60.1
Hold buffers at the tree         5,162          5,966
Instances after the tree         130,075        133,432
================================ ============== ==============

(ps and ns at SS on estimated wires; the tree's figures before repair are WNS and the total over endpoints that the repair prints.) The worst path after the tree runs from ``ret_entry[2]`` to ``u_metadata.fill_word[97]``: its data path is 1,208 ps long, and its launch clock arrives 103 ps after its capture clock. On the launch side ``clkbuf_1_0_0_clk_free``, the first level of the free-running branch, drives 94.7 fF at a slew of 114.8 ps, and the balancing buffer after it takes 125 ps; the capture side passes ``u_gate_meta`` and five balancing buffers of about 21 ps each. Repair on the padded placement stopped at -103.7 ps after 3,164 iterations. The padding was not kept, and the trial was stopped before global routing, so its routing violations were not counted.

Branches on global-route parasitics
-----------------------------------

A scratch script routed the tree stage's database globally and listed, for each branch below the clock root, the arrival at its registers and SRAM clock pins at SS (histogram in 10 ps bins):

========================= ======= ================ ================ ============
Branch                    Sinks   Estimate, ps     Global route, ps Chain depth
========================= ======= ================ ================ ============
``u_gate_pred``           162     480.9 to 497.2   461.0 to 481.1   5 to 7
``u_gate_ret``            2,259   476.9 to 510.2   455.8 to 503.9   2 to 7
``u_gate_table``          7,923   467.9 to 514.1   455.8 to 540.2   0 to 7
``u_gate_tables``         2,575   475.8 to 518.3   457.4 to 505.3   4 to 9
``clock_free``            2,876   459.3 to 516.8   443.8 to 508.7   1 to 11
``u_gate_meta``           1,624   449.1 to 547.8   434.8 to 538.2   0 to 11
========================= ======= ================ ================ ============

Chain depth is the number of balancing buffers between the root and a sink. On global routes most branches arrive 10 to 20 ps earlier than estimated, and the spread of each is about the same. The latest sinks on global routes are one register of ``u_read_table.addr_q`` (540.2 ps), the clock pins of the SRAMs ``u_way1`` and ``u_way0`` (538.2 and 528.0 ps) and registers of ``u_metadata.fill_word`` at the ends of balancing chains (about 524 ps).

Balancing at global route
-------------------------

``flow/clock_balance.tcl`` ran once more after the first global routing, on its parasitics (one pass, buffers named ``clock_balance_grt_*``). It added 742 buffers to bring the branches up to the latest sink at 538.1 ps. The detailed placer has to hold the rows before a buffer is inserted: without a ``detailed_placement`` first, the insertion stopped on a floating-point exception in the placer (``dpl::Opendp::pointOffMacro``).

========================================= ========== ========== ============
Step (SS; hold at FF)                     WNS, ps    TNS, ns    Hold, ps
========================================= ========== ========== ============
First global route                        -125.5     -46.6      -25.1
After balancing, new nets not routed      -112.9     -42.3      -31.5
After balancing and routing again         -123.8     -40.2      -29.6
Repair's own figure (new nets not routed) -13.4      -0.05      
After repair, every net routed again      -105.8     -22.5      -14.6
========================================= ========== ========== ============

With the new nets routed, the balancing gains 1.7 ps of WNS and 6.4 ns of TNS. The repair that timed the balancing buffers without routes ended at -13.4 ps, and the routing of every net after it gave -105.8 ps, worse than the flow's -74.4 ps. Its worst path runs from ``ret_entry[1]`` to ``u_read_table.refill_codes_q[80]``: a data path of 1,229 ps from clock to data pin, a launch clock at 521.4 ps through ``clkbuf_1_0_0_clk_free`` (82.7 fF, 103.9 ps of slew), four balancing buffers, a leaf gate and three more balancing buffers, and a capture clock at 438.0 ps through ``u_gate_table``.

Incremental repair
------------------

The figures above show that the repair's gains are lost when every net is routed again after it: its own figure and that of the fresh routing differ by 92 ps. The same stage, without the second balancing, with the repair inside ``global_route -start_incremental`` and ``-end_incremental``:

========================================= ========== ========== ============
Step (SS; hold at FF)                     WNS, ps    TNS, ns    Hold, ps
========================================= ========== ========== ============
First global route                        -125.5     -46.6      -25.1
Setup repair's own figure                 -28.6      -2.2
Hold repair's own figure                                        +10.0
After 3,376 changed nets routed again     -29.3      -2.7       +9.9
========================================= ========== ========== ============

The repair resized 902 cells (513 of them to a faster threshold voltage), added 89 buffers, cloned 23 cells and swapped pins on 57, and hold repair added 417 buffers (5,162 at the tree in the flow). The routing after it left no overflow, and the repair's own figure and that of the routing agree within 0.7 ps. Hold at SS is +11.8 ps. Against the flow's -74.4 ps, TNS -23.1 ns and hold -8.3 ps, this is the largest step so far, and hold meets the entry condition of detailed routing.

The worst path is again ``ret_entry[1]`` to ``u_read_table.refill_codes_q[81]``: launch clock 493.2 ps through ``clock_free``, four balancing buffers, a split leaf gate and two more balancing buffers; capture clock 410.7 ps through ``u_gate_table``; a data path of 1,153 ps. The 82.5 ps of skew between those branches is still most of the miss. ``6_grt_electrical.rpt`` lists 40 pins over the slew limit.

Signal and clock estimates apart
--------------------------------

The branch table shows clock wires on global routes a little faster than their estimate, while data wires stay slower (-37.8 ps estimated at the tree against -125.5 ps on the first global route). A trial ran the tree stage on the same placement with signal wires estimated at 1.2 times the platform's figures and clock wires at 1.0 (``WIRE_SCALE`` and ``CLOCK_WIRE_SCALE``; the flow uses 1.1 for both):

============================================== ================ ================
Figure                                         Flow             Signal 1.2,
                                                                clock 1.0
============================================== ================ ================
Balancing buffers, two passes                  1,050            1,001
Tree after repair, on its own estimate         -37.8 / -5.0     -77.2 / -27.5
Hold buffers at the tree                       5,162            4,804
First global route, WNS / TNS / hold FF        -125.5 / -46.6   -98.9 / -15.2
                                               / -25.1          / -15.1
============================================== ================ ================

The first global route of that tree is the best so far, with a third of the flow's TNS. Its incremental repair then stopped after 154 iterations, with setup swinging between -53.1 and -120.1 ps as moves were undone, on an error of the router's incremental update::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (76, 289) usage=65535 limit=3400

A usage of 65,535 on a 16-bit count is an underflow in the router's bookkeeping, not congestion; the same commands on the flow's tree ran to their end. So the stage now stops on such an error (the plain routing, ``repair_incremental 0``, is the fallback), and the split estimate is not in the flow yet.

Decision
--------

=========================================== ========= ======== ========== ========
Global route of the rebuild's tree          WNS, ps   TNS, ns  Hold FF,   Overflow
                                                                ps
=========================================== ========= ======== ========== ========
Flow of 021a1d1 (repair, fresh routing)     -74.4     -23.1    -8.3       0
Balancing, fresh routing after repair       -53.5     -10.4    -4.7       0
Incremental repair (flow from this record)  -29.3     -2.7     +9.9       0
=========================================== ========= ======== ========== ========

The flow now repairs at global route inside an incremental routing session (``repair_incremental 1`` in ``flow/config_route.tcl``). The second balancing stays in ``flow/grt.tcl`` behind ``balance_at_global_route``, off, and the padding is not in the flow. Setup at global route (-29.3 ps) is still about 9 ps outside the entry condition of about -20 ps, and 82.5 ps of skew between ``clock_free`` and ``u_gate_table`` lies on its worst path; hold at FF (+9.9 ps) meets it. Detailed routing was started on this global route (below).

Detailed routing
----------------

``flow/route.tcl`` on this global route, ten threads, the flow's end iteration (64), alone on the machine. Its pin access took about 3 minutes. The iterations are added here as they end; a run cut off by the end of the machine's session leaves no database.

========== ======== =========== ============ ====================
Iteration  Minutes  Violations  Memory, GB   Same iteration, flow
                                             of 021a1d1
========== ======== =========== ============ ====================
0          28       72,465      37.0         72,790
1          37       20,798      39.4         21,536
2          37       18,174      37.5         18,351
========== ======== =========== ============ ====================

(Memory is the router's figure at the end of each iteration; the largest seen so far is 41.6 GB.) The counts follow those of the earlier global route within 1 to 3.5%: the timing repair changed 3,376 nets, but the routing difficulty lies in the placement, as the maps of runs/2026-12-22-detailed-routing.rst showed. The later iterations ran much faster and the count fell steeply (router's count after each iteration)::

    0 72465   1 20798   2 18174   3 2819   4 1124   5 655   6 341   7 261
    8 117     9 88     10 46     11 37    12 36    13 36   14 8    15 7
    16 7     17 7      18 6     19 6     20 4     21 to 29: 4

Iterations 3 and 4 took about 20 and 9 minutes, and from iteration 10 on each took a few minutes or less. After iteration 29, 3 hours 25 minutes after the start, four violations were left and the router had gone on to its stubborn-tile iterations. The run was still going when this record was written; it ends within the flow's 64 iterations or with the machine's session, and its database will not outlive the session. So on this placement detailed routing nearly converges in about three and a half hours on ten threads with about 40 GB, which a session can hold only if it starts from a saved global route or starts ``make signoff`` within its first two hours.

Picture
-------

runs/grt.png is the global route of the incremental repair (``make picture``, ``scripts/layout_picture.py``): standard cells in grey, clock buffers and clock gates in orange, macros outlined. The GUI's ``save_image`` gave no image on this machine, with or without a virtual display (``GUI-0078``), so the picture is now drawn from the database by that script.

What was not run
----------------

Detailed routing of any of these global routes, the ECO stage and sign-off. The padded placement was not routed. The branch table comes from a scratch script (not in the flow) on the tree stage's database of the rebuild.
