Stacked macros two rows apart, and the flow built again
=======================================================

Commit of the flow: the one that adds this record. The machine's build folder was empty at the start, so every stage ran again from synthesis: ``make grt THREADS=14``, then ``make route THREADS=10``.

Floorplan
---------

``flow/floorplan.tcl`` stacks each pair of macros two rows apart rather than abutted (C-12)::

    floorplan: u_metadata.u_way0.u_ram      fakeram7_64x256  MY origin   94.966   84.816
    floorplan: u_metadata.u_way2.u_ram      fakeram7_64x256  MY origin   94.966   37.440
    floorplan: u_return.u_hold0.u_ram       fakeram7_64x256  R0 origin  236.102   25.536
    floorplan: u_return.u_hold1.u_ram       fakeram7_64x256  R0 origin  236.102   72.864

``scripts/check_floorplan.tcl`` now takes a gap under the 14 um channel width as blocked when no row reaches into the space between the two macros; the tap cells' 2 um halo cuts the rows there. On the stitched placement of this build (``4_scan.odb``)::

    PASS channel: 0.576 um between u_metadata.u_way0.u_ram and u_metadata.u_way2.u_ram, under 14.0 but blocked: no row in it
    PASS channel: 0.576 um between u_metadata.u_way1.u_ram and u_metadata.u_way3.u_ram, under 14.0 but blocked: no row in it
    PASS channel: 0.528 um between u_return.u_hold0.u_ram and u_return.u_hold1.u_ram, under 14.0 but blocked: no row in it

On a copy with one row put into the hold macros' gap (``tests/cases/row_in_gap.tcl``) the check fails, as ``make check-floorplan`` now requires::

    FAIL channel: 0.528 um between u_return.u_hold0.u_ram and u_return.u_hold1.u_ram, under 14.0, and rows reach into it: 1, the first ROW_IN_GAP

Placement
---------

Placement on fourteen threads ended at setup WNS -90.3 ps and TNS -43.2 ns at SS on estimated wires (ideal clocks), with 122,258 instances and 59% utilization; scan stitching left -107.4 ps and TNS -64.3 ns. The rebuild of commit ecc1801 had ended placement at -53.4 ps and TNS -12.8 ns (runs/2026-12-22-global-route-repair.rst), on another thread count. The worst path here runs from ``nt_valid`` into ``u_return.r2_hold_q``. Which of the floorplan change and the thread count moved it was not tried.

Clock tree
----------

The tree stage (fourteen threads, 1 h 33 min) ended at setup WNS -94.7 ps and TNS -13.4 ns at SS, hold +9.6 ps at FF and +10.4 ps at SS, with 130,169 instances. Balancing found the ``clk`` registers between 211.9 and 518.8 ps before its first pass and between 377.2 and 534.2 ps before its second, and added 363 and 654 buffers; its second pass's result is not printed by the stage. Setup repair spent most of the stage near -117 ps on ``u_read_table.state_q[1][3]`` and ``u_metadata.fill_word[73]``.

Clock slew at the SRAMs
-----------------------

A scratch session on the tree stage's database (``5_cts.odb``), with wires estimated and the TT views, counted 105 of 16,989 register and SRAM clock pins over the clocks check's 60 ps. The worst was the SRAM ``u_metadata.u_way3.u_ram`` at 172.9 ps: the tree stage had hung three of the metadata ways on one leaf net, ``clknet_leaf_22_clk_meta_regs`` (29 pins), and each SRAM clock pin is 25 fF in the macros' Liberty views, about fifty flops' worth. The SRAM clock pins read 49.5 to 172.9 ps.

``flow/macro_clocks.tcl`` gives each SRAM clock pin a clock buffer of its own beside the pin, outside the halo, fed by the net that feeds the leaf's own buffer; the global-route stage runs it before routing (``buffer_macro_clocks`` in ``flow/config_route.tcl``). In the same scratch session it brought the SRAM pins to 19.9 to 22.0 ps and the count over 60 ps to 100. The SRAMs' clock arrival moved from 337.3 to 397.9 ps to 310.7 to 378.7 ps at TT, since they no longer wait on the loaded leaf wire; global-route repair times the SRAM paths on that.

The 100 pins left are on leaves below the split copies of the leaf clock gates: for example ``clknet_1_1_0__192649__split2_gclk``, a BUFx12 driving 13 loads spread from y 24.0 to 162.3 um (worst 158.6 ps), ``clknet_1_0__leaf__192649__split3_gclk`` with 16 flops over 66 um in x (97.4 ps), and ``clonenet_1__192645__split3_gclk``, driven straight by an ``ICGx1`` clone (77.1 ps). The registers of such a group lie wherever their data puts them, so the tree's leaves under it span most of the die's height. This is not changed yet.

``flow/clock_leaves.tcl`` mends those nets before global routing: on each clock net with a register or SRAM clock pin over 60 ps (``clock_leaf_slew``), an ``ICGx1`` or ``ICGx2`` driver is sized up to ``ICGx3``, the sinks within 25 um (``clock_leaf_group``) of the driver stay, and the others are grouped around their first sink within the same reach, each group under a clock buffer of its own at its centre. In the scratch session at TT, after the SRAM buffers, it mended 13 nets with 2 gates sized up and 18 buffers, and left no clock pin over 60 ps. In the global-route stage, which times SS and FF and so judges at SS::

    grt: 8 SRAM clock pins buffered
    clock leaves: 19 nets with a clock pin over 60.0 ps, 2 clock gates sized up, 24 buffers added

The first start of the global-route stage, without these two steps, was stopped after a few minutes to take them in.

Global routing, first start
---------------------------

The global-route stage with those two steps routed without overflow, and its first route gave setup WNS -291.1 ps and TNS -203.6 ns at SS and hold WNS -227.2 ps at FF, where the tree stage's estimate had given -94.7 ps and +9.6 ps. Repair took setup to about -124 ps and TNS to -15.7 ns, and then the router's incremental update stopped the stage::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (288, 46) usage=65535 limit=3400

A scratch run of the stage up to its first route (same database, same figures) gave the worst hold path: ``u_return.r2_size_q[2]`` into the scan input of ``u_return.r2_hold_q``, whose capture clock passes ``clkbuf_1_0_0_clk_free_regs`` and then takes 293 ps to reach the next buffer, ``clock_balance_3731180``. That tree buffer at (91.1, 87.8) um drives twelve inputs, all of them heads of balancing chains, spread from x 16.9 to 199.7 um and y 10.0 to 165.2 um, with 654 um of route guides. At FF the slews at the chain heads were 122 to 244 ps on the placement's estimate and 185 to 592 ps on the global routes, and the capture clock at ``r2_hold_q`` moved from 332.8 to 513.2 ps between the two. The balancing of the tree stage placed each chain at its load, so the long wires to the loads stayed on the tree buffer's net; no check saw it, since the clocks check and ``clock_leaves.tcl`` read register and SRAM pins only.

Two changes follow, and the flow runs again from the tree stage:

- ``flow/clock_balance.tcl`` places each chain beside the driver of its load's net, so that the driver's net stays short and the chain's last buffer drives the long wire to its load alone.
- ``flow/grt.tcl`` takes the tree's non-default rules (double spacing on the root nets) off before routing, against the GRT-0229 stop; a like underflow on a clock net (GRT-0183) is known to go away without them.

Tree and global routing with the chains beside their drivers
------------------------------------------------------------

The tree stage ran again with ``flow/clock_balance.tcl`` changed (fourteen threads, about 2 hours). Balancing added 1,455 and 1,194 buffers in its two passes, against 363 and 654 with the chains at their loads, from the same tree (sinks 211.9 to 518.8 ps before the first pass; 358.7 to 510.0 ps before the second). Why the count rose that much was not looked into. Figures, first run of the stage and this one:

=============================  ===================  ===================
Tree stage                     Chains at loads      Chains at drivers
=============================  ===================  ===================
Setup WNS at SS, ps            -94.7                -104.0
Setup TNS at SS, ns            -13.4                -9.8
Hold WNS at FF, ps             +9.6                 +9.3
Hold buffers                   4,528                4,072
Instances                      130,169              131,325
``clk`` insertion at SS, ps    482.3 to 555.1       443.1 to 530.4
``clk`` spread SS, TT, FF, ps  72.7, 54.0, n/a      87.3, 71.4, 67.9
=============================  ===================  ===================

The global-route stage then took the non-default rules off 592 nets, buffered the 8 SRAM clock pins and mended 14 slow clock nets (2 gates sized up, 17 buffers), and routed without overflow. Its first route gave setup WNS -235.5 ps and TNS -104.4 ns at SS and hold WNS -41.4 ps at FF, against -291.1 ps, -203.6 ns and -227.2 ps on the first start. When this record was written its setup repair had reached -87.5 ps (TNS -9.3 ns) after 970 iterations, without a GRT-0229 stop so far; the stage's end is not part of this record. The entry condition for detailed routing (setup within about 20 ps at SS, hold within about 10 ps at FF on global-route parasitics) is not met at that point, so detailed routing was not started in this session.
