First synthesis and the read-table size
=======================================

The full design was synthesized at two read-table sizes to set ``OUTSTANDING``, which must come nearest to 50,000 cells without going below the throughput floor of 0.6 reads per cycle. Both runs used the RTL of commit 94f4105 with ``make synth`` (``make synth OUTSTANDING=53 FLOW_DIR=build/flow53`` for the smaller size), LVT and RVT cells, leaf clock gates, and macros as black boxes.

======================== ============ ============ =====================================
Figure                   64 entries   53 entries   Source
======================== ============ ============ =====================================
cells, macros included   81,982       75,276       cells of ``cru`` in ``1_synth_stat.txt``
flops                    15,638       14,382       DFFHQNx1 count
leaf clock gates         309          276          ICGx1 count
area, um2                21,365       20,527       chip area, 10,741 of it macros
======================== ============ ============ =====================================

Both sizes lie far above 50,000 cells, so the cell count cannot choose between them and the throughput floor decides. At 64 entries the testbench's workload reaches 0.580 reads per cycle (see the bench record of the same commit), already below the floor, so every smaller size is further below it. ``OUTSTANDING`` therefore stays at 64, the largest size allowed.

The read table is most of the difference to the plan's estimate of 45,000 cells. A yosys run of the module alone gave 32,105 cells and 7,536 flops at 64 entries, mostly seven 64-to-1 read ports of entry fields and the 64 comparators of the notice and owner search. The return path adds 10,876 cells and 3,148 flops, and intake with its 81 comparators about 10,000.

Not run: a synthesis at 56 or 60 entries, which would only matter once the workload meets the floor with margin.
