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
