Rebuild from an empty build folder, and detailed routing
========================================================

Commit 740e89d, whose flow files equal those of commit c5f4af7. The build folder was empty at the start, so every stage ran from synthesis: ``make grt THREADS=10``, then ``make route THREADS=14``, with nothing else of size running beside them.

Rebuild to global routing
-------------------------

Every stage gave the figures of runs/2026-12-23-wire-estimate.rst to the last digit, so the stages repeat exactly at ten threads, and the earlier run's first stages had been made at that thread count too::

    place: worst setup slack -68.1 ps, total negative slack -37821.5 ps, hold 15.7 ps (ideal clocks)
    scan: worst setup slack -76.7 ps, total negative slack -50737.0 ps, hold 15.7 ps (ideal clocks)
    cts: setup WNS -83.9 ps, TNS -36788.8 ps (SS), hold WNS 9.0 ps (FF), 13.1 ps (SS)
    grt: first route: setup WNS -40.9 ps, TNS -6536.1 ps (SS), hold WNS -31.9 ps (FF)
    [INFO RSZ-0032] Inserted 287 hold buffers.
    grt: setup WNS 0.2 ps, TNS 0.0 ps (SS), hold WNS 8.1 ps (FF), 15.3 ps (SS)

Stage times, from the start of ``make`` and the dates of the stages' databases:

================================= ==============
Stage                             Time
================================= ==============
setup and synthesis               3 min 33 s
floorplan and power grid          1 min 27 s
placement                         27 min 45 s
scan stitching                    1 min 2 s
clock tree and its repair         53 min 41 s
clock reports at three corners    2 min
global routing and its repair     18 min 32 s
all, to ``6_grt.odb``             1 h 47 min 55 s
================================= ==============

The earlier rebuild took 43 minutes for placement and 1 hour 45 minutes for the tree stage, while a detailed routing on six threads and scratch trials ran beside it; alone on the machine the stages take about half as long.

Spread of the tree's clock arrivals
-----------------------------------

A scratch session on this tree stage's database (``5_cts.odb``, SS, wires estimated as the stage does, four threads) took the late arrival at each register clock pin and walked its clock path up to the port. Of the 16,898 ``clk`` registers:

================================ ========= ========= ========= ========= ==============
Branch (root clock gate)         Registers 1st pct.  Median    99th pct. Range
================================ ========= ========= ========= ========= ==============
free-running                     2,686     454.0     473.1     495.6     452.7 to 497.2
``u_gate_table``                 7,880     451.7     476.4     501.7     449.2 to 521.9
``u_gate_tables``                2,528     469.3     486.4     498.9     467.8 to 503.2
``u_gate_ret``                   2,108     432.2     472.8     494.5     431.2 to 496.4
``u_gate_meta``                  1,547     460.2     491.4     514.1     451.5 to 520.7
``u_gate_pred``                  149       480.1     486.5     496.2     478.3 to 496.3
all                              16,898    447.2     479.1     504.4     431.2 to 521.9
================================ ========= ========= ========= ========= ==============

Arrivals are in ps after the ``clk`` pin. 90% of the registers lie within 35.5 ps (460.3 to 495.8 ps), and the medians of the branches lie within 18.6 ps of each other. Every branch has 8 to 14 buffers from the pin to a register, and the 32 registers under most of the split leaf clock gates lie within 10 ps of each other. The spread of 90.7 ps comes from the tails of single branches, a few registers at each end, not from one branch against another. The tree stage's structure (root gates in the centre channel, a distribution under each) is therefore not what keeps the spread over the aim of about 40 ps; the far leaves of the larger branches are.
