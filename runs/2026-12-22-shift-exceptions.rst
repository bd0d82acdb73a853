Shift-mode exceptions at the register port and the resets
=========================================================

The sign-off run of the pass recorded in Sign-off pass on the frozen RTL failed hold and removal in shift mode. Its routed database (commit 120ee3d) was timed again in OpenROAD, one corner per session, with the extracted SPEF of the pass and the shift constraints before and after this change. Each session read the Liberty list of the sign-off run. That list takes the kit's SEQ files from the copy that sign-off writes, in which the clock gates' CLK to GCLK arc has no ``when`` condition. With the kit's own files the timer disables that arc under ``scan_en`` = 1, every register behind a clock gate loses its clock in shift, and only 8 failing endpoints are left to see at SS.

Cause
-----

In shift both clock ports take the one tester clock, and the SDC times ``clk`` and ``reg_clk`` as synchronous. The two trees are balanced apart. At SS, ``reg_clk`` reaches ``u_regs.access_wdata_q[0]`` at 144 ps and ``clk`` reaches ``ctl_spec_enable`` at 750 ps, so every path from a ``reg_clk`` register to a ``clk`` D pin fails hold by most of the 606 ps between them::

    u_regs.u_request_sync.stage1_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  763.52  211.90 -551.62 (VIOLATED)
    ctl_spec_enable$_SDFFE_PN1P_/D (SDFHx1_ASAP7_75t_L)  764.03  262.39 -501.64 (VIOLATED)

There are 68 such endpoints at every corner. Only two are synchronizer first stages, ``u_regs.u_request_sync.stage1_q`` and ``u_regs.u_reg_reset_sync.stage1_q`` (from ``reg_rst_n``, -474.2 ps). The other 66 are the registers that take the held access: ``ctl_spec_enable``, ``ctl_train_enable``, ``meta_base[31:0]`` and ``u_regs.read_data_q[31:0]``. The paths into ``reg_clk`` (``u_regs.u_ack_sync.stage1_q`` and ``rg_rdata``) pass with more than 590 ps at SS.

Every register of the crossings is a scan flop. The four first stages of ``cru_sync`` are SDFHx1 cells in chains 1 and 2, and stitching keeps them off the end of a chain and off the input of a lockup latch. In shift ``scan_en`` holds SE high on every scan flop, so none of them captures its D pin, and the timer still checks that pin because the kit's flops carry an unconditional hold arc on D beside the conditional ones.

The removal misses come from ``rst_n``, whose input delay counts from the mean ``clk`` arrival (653 ps at SS), into the six flops of ``u_core_reset``, which are clocked at 720 ps::

    u_core_reset.chain_q[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)  764.60  709.15  -55.45 (VIOLATED)

``scan_mode`` passes the port straight to the reset network, and the tester never releases it during shift.

Fix
---

``constraints/cru_shift.sdc`` now has a case analysis of 1 on ``rst_n`` and ``reg_rst_n``, and two hold-only false paths, each from the other clock to the named D pins of the crossing registers above. The case analysis on ``reg_rst_n`` also removes the path into ``u_regs.u_reg_reset_sync.stage1_q``, so that pin is not among them. Setup into those pins stays timed, as do hold from their own clock and both chain crossings through the lockup latches (at SS, hold slack 4,426.4 and 5,614.4 ps, setup slack 5,383.2 and 4,193.6 ps).

``make scan-shift`` now cuts the D pin of every scan flop from its net and drives it from the testbench with a random bit at each quarter period, so at every clock edge. On the final netlist of the pass it shifted 512 bits through each of the 16 chains in the three clock alignments with none wrong, with the D pins of all 16,976 scan flops random, 4 of them synchronizer first stages::

    scan_shift: D pins of 16976 scan flops random in shift, 4 of them synchronizer first stages
    scan_shift: clocks aligned       1573 cycles, 0 mismatches
    scan_shift: clk late             1573 cycles, 0 mismatches
    scan_shift: reg_clk late         1573 cycles, 0 mismatches

``make scan-shift-capture-bad`` (a prerequisite of ``scan-shift-bad``) runs the simulation on a copy made by ``tests/cases/scan_capture.tcl``, in which ``u_regs.u_ack_sync.stage1_q`` has SE tied low and takes the bit of its SI net through D. It failed on chain 1 alone, with 254, 258 and 258 of 512 bits wrong in the three alignments. The same copy passed the simulation of commit e5eea6b, which drives no D pin, so the random D pins are what catch it. ``make scan-shift-bad`` still fails the swapped and bypassed chains as before.

Results
-------

Failing min checks in shift, before and after, from the OpenROAD sessions above:

====== ========================= ============================ =========================
Corner Before, worst             Before, failing endpoints    After, worst and failing
====== ========================= ============================ =========================
SS     -551.6 ps, removal -55.4  230 (68 crossing, 6 removal, -134.1 ps, 156
                                 156 within ``clk``)
TT     -434.0 ps, removal -54.8  398 (68, 6, 324)             -109.5 ps, 324
FF     -367.9 ps, removal -52.4  856 (68, 6, 782)             -93.4 ps, 782
====== ========================= ============================ =========================

What is left lies within ``clk`` and is a matter for hold repair. At SS the 156 endpoints are the 16 scan inputs, which drive the first flop of their chain with no buffer (worst -134.1 ps, ``scan_in[0]`` into ``u_regs.count_q[0][13]``), 100 read-return and write-notice inputs at D (worst -58.0 ps, as in func) and 40 chain hops between flops on different branches (worst -50.1 ps). At FF the same groups hold 16, 479 and 135 endpoints, and 152 paths between ``clk`` registers fail by up to 27.9 ps. Worst shift setup went from 957.0 to 4,193.6 ps at SS, because the paths from ``rst_n`` through the reset network to ``rg_ack`` and ``rq_ready`` are now constant.

Sign-off checks
---------------

``signoff run signoff/cru.toml --only sdc,exceptions,constrained`` and ``--only crossings`` ran in a clone with these files and the database of the pass. sdc (23 of 23 items), exceptions (3 of 3) and constrained (19 of 19) passed. The exceptions now number 15 and cover 364 endpoints, against 12 and 264 in the sign-off pass. The timing sessions of that run give the same worst shift hold as above (-134.1 ps at SS, -109.5 at TT, -93.4 at FF, from ``scan_in[0]`` at every corner) and no removal path. crossings failed one item::

    fail other/rst_n: rst_n, reg_rst_n: matches no crossing that an earlier entry has not taken

The shift entry of ``signoff/cru.toml`` for the reset ports names inputs that are now constant in shift, so it matches nothing. With that entry taken out of the clone's copy, crossings passed 5 of 5 items, so the entry must be removed together with this change. The slack check was not run.
