Floorplan and placement of the full design
==========================================

The full design (``OUTSTANDING`` = 64) was taken through ``make place`` on eight threads, first at commit 94f4105 and then at 5b1af5a: synthesis in 5 minutes, floorplan and power grid in 2, and timing-driven placement in 18. Timing is at SS with estimated wires, 5% derates, 38 ps setup uncertainty and ideal clocks, before any clock tree or timing repair.

Floorplan
---------

At commit 94f4105 the outline followed from the synthesized cell area after the swap to scan flops (12,024 um2) and the macros (10,741 um2) at 53% utilization and 1.6:1::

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
return path retimed (not committed) -292     -106       owner search from the return ID
commit 5b1af5a                      -413     -17.3      ``dc_ready`` into the hold-buffer
                                                        enable
=================================== ======== ========== ======================================

On commit 94f4105 the worst paths started at the registered return ID, read the entry's alignment fields through the table's 64-to-1 multiplexers, rotated the 512-bit beat and ended at the output register. They crossed from the return column on the east to the read table in the west half and back, so wire delay added to a deep cone. The read table's entry update from the notice compare and the refill register came next.

Commit 5b1af5a registered the refill-register compare, took the stale check of a returning refill off the notice comparators, moved the alignment into a new return stage and simplified the metadata root-gate enable. Total negative slack fell from -715 ns to -17.3 ns and the failing endpoints from 4,489 to a few hundred::

    Design area 24107 um^2 55% utilization.
    place: worst setup slack -412.9 ps, total negative slack -17306.9 ps, hold 18.2 ps (ideal clocks)
    place: 95335 instances

Its two worst endpoints run from the ``dc_ready`` input, which arrives 500 ps into the cycle, through the choice of the next hold-buffer read to the ``ce_in`` pin of the hold macros (-413 and -402 ps). Every other endpoint is at -162 ps or better. The hold read must therefore be chosen from a registered ``dc_ready``, which the three-entry output stage allows, and the owner search and entry lookups from the return ID come next. The target is a WNS of -62 ps or better, so placement is open. Commit 5b1af5a gave 83,603 cells in synthesis, a die of 267.8 x 167.4 um at 52.8% and a return column of 92.6 um, and ``make check-floorplan`` and ``make check-slvt`` passed on it.

``make check-slvt`` found no SLVT instance in the synthesized or the placed netlist (97,330 instances, 75,098 RVT and 22,224 LVT), and failed as it should on ``tests/cases/slvt_bad.v``. Hold was +18.3 ps at SS with ideal clocks. Hold at FF, the clock tree, routing and everything after them were not run.
