First pass through clock tree and routing
=========================================

The stitched placement of the RTL of commit d965197 (``4_scan.odb``, see the scan record) was taken through the clock tree, global routing and into detailed routing on eight threads, with copies of the stage scripts of commit 911cf38 taken before their last changes to the fill cells and the stream. The pass was cut short in three places to reach routing within the session, and it did not reach a GDS or a sign-off run. In the copies, the tree stage's setup repair was capped at 400 iterations and the repairs of the global-routing stage were taken out.

Clock tree
----------

The flow's tree stage was stopped during its repair (see the clock-tree record), and the tree as built, with no timing repair, was legalised by hand and taken on. The project's clock report on the globally routed database, at SS with estimated wires::

    clock clk, period 1250.0 ps
      registers: 16726 sinks, insertion min 617.5, max 785.9, mean 696.3 ps, spread 168.4 ps
      SRAM clock pins: 8
        u_metadata.u_way0.u_ram/clk        719.6 ps
        u_return.u_hold0.u_ram/clk         574.3 ps
        u_return.u_hold1.u_ram/clk         780.3 ps
    clock reg_clk, period 10000.0 ps
      registers: 83 sinks, insertion min 155.6, max 176.3, mean 165.7 ps, spread 20.7 ps

Global routing
--------------

Global routing with the capacity held back on M2 (45%) and M3 (30%) ended without overflow at 29% use of the routing resources, and no net broke the antenna rules. Its timing repair was left out, so the figures show the tree as built::

    grt: overflow 0
    grt: 0 nets break the antenna rules
    grt: setup WNS -436.9 ps, TNS -165724.4 ps (SS), hold WNS -127.0 ps (FF), -146.4 ps (SS)
    Design area 24913 um^2 57% utilization.

The worst setup endpoints are the enables of two leaf clock gates, reached from ``ret_valid`` (-437 and -406 ps), which the clock-tree record explains. The worst hold paths are scan inputs at the ``reg_clk`` chain segment (-146 ps) and paths into the output stage's tag registers (-134 ps), which the hold repair that was left out would mend. No slew, capacitance or fanout limit was broken.

Detailed routing
----------------

Detailed routing ran 10% of its first iteration in 13.5 minutes, with no violation so far and 13.4 GB of memory, while CI ran beside it, and was stopped. A second start on the same database reached 40% of the first iteration in 36 minutes, with 10,801 violations and 24.4 GB of memory::

    Completing 30% with 10801 violations.
    elapsed time = 00:22:12, memory = 24469.46 (MB).
    Completing 40% with 10801 violations.
    elapsed time = 00:36:24, memory = 24420.72 (MB).

At that rate the first iteration alone takes about 90 minutes, and the later ones must then clear the violations, so the route could not end within the session. It was stopped to leave the machine to CI, and with it the fill, the GDS, the final views and ``signoff run`` in full. Detailed routing of this design needs more than 16 GB of memory and more than two hours on eight threads.

=================== ============ ========== ========== =========== ==========
Stage               WNS, ps (SS) TNS, ns    Hold, ps   Overflow    Area, um2
                                            (FF)
=================== ============ ========== ========== =========== ==========
scan chains         -7.0         -0.072     -5.6 (SS)  not run     24,170
clock tree, no      -385         -105       -129       not run
repair
global route        -437         -166       -127       0           24,913
=================== ============ ========== ========== =========== ==========

Not run: timing repair after the tree and after global routing, detailed routing to the end, fill, GDS, the final views and every sign-off check that needs them.

The FF Liberty of the kit's RVT simple cells has arcs for XOR2, XNOR2 and HAxp5 that the SS Liberty lacks (STA-1111 when both are read), so hold at FF through those cells may be optimistic in the flow's two-corner sessions. Sign-off reads one corner at a time.
