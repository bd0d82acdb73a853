Floorplan and placement of the full design
==========================================

The full design of commit 94f4105 (``OUTSTANDING`` = 64) was taken through ``make place`` on eight threads: synthesis in 5 minutes, floorplan and power grid in 2, and timing-driven placement in 18. Timing is at SS with estimated wires, 5% derates, 38 ps setup uncertainty and ideal clocks, before any clock tree or timing repair.

Floorplan
---------

The outline follows from the synthesized cell area after the swap to scan flops (12,024 um2) and the macros (10,741 um2) at 53% utilization and 1.6:1::

    floorplan: 15638 flops swapped to scan flops
    floorplan: cells 12023.6 um2, macros 10741.1 um2, die 265.248 x 165.780 um, core 263.088 x 163.620 um, utilization 52.9%
    floorplan: ways end at x 172.874, hold macros start at x 230.918, gap 58.044 um, return column 91.294 um
    floorplan: clock root, clk pin at 132.636 0.100, root gates at x 132.624 around y 82.890

The four metadata ways stand as a 2 x 2 block whose 14 um channel lies on the vertical centre line, with the five root clock gates and their enable flops placed in it. The hold-buffer macros are flush with the east edge, which leaves a return column of 91 um against the 49 um that design-review finding DR-10 asks for. The predictor banks are flush with the north edge in the north-west, facing each other across 14 um. ``make check-floorplan`` passed every item (outline, utilization, macro places and orientations, channels, halos, 1,319 pins on their edges and layers, no signal above M7) and reported the scan chains as not checked, since they are not stitched yet.

Placement
---------

::

    Design area 24000 um^2 56% utilization.
    place: worst setup slack -490.0 ps, total negative slack -714987.3 ps, hold 18.3 ps (ideal clocks)
    place: 97330 instances

=================================== ======== ========== ======================================
RTL                                 WNS, ps  TNS, ns    worst group
=================================== ======== ========== ======================================
first full RTL (not committed)      -191     -207       register port crossing, dc_ready
RTL of about 20:00 (not committed)  -346     -335       read-table entry update from the
                                                        refill register and from the notice
commit 94f4105                      -490     -715       return path into ``dc_data``
=================================== ======== ========== ======================================

The worst paths now start at the registered return ID, read the entry's alignment fields through the table's 64-to-1 multiplexers, rotate the 512-bit beat and end at the output register. They cross from the return column on the east to the read table in the west half and back, so wire delay adds to a deep cone. The read table's entry update from the notice compare and the refill register comes next. The target is a WNS of -62 ps or better, so placement is open, and the next step is to cut these cones in the RTL.

``make check-slvt`` found no SLVT instance in the synthesized or the placed netlist (97,330 instances, 75,098 RVT and 22,224 LVT), and failed as it should on ``tests/cases/slvt_bad.v``. Hold was +18.3 ps at SS with ideal clocks. Hold at FF, the clock tree, routing and everything after them were not run.
