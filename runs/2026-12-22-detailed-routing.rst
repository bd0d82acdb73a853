Detailed routing of the repaired global route
=============================================

Rebuild
-------

The flow of commit ec4d433 (flow files as in 021a1d1) ran from an empty build folder with ``make grt THREADS=12``. Every stage gave the figures of the six-thread run in runs/2026-12-22-global-route-timing.rst to the last digit::

    place: worst setup slack -36.9 ps, total negative slack -7784.4 ps, hold 18.3 ps (ideal clocks)
    cts: setup WNS -37.8 ps, TNS -4962.1 ps (SS), hold WNS 9.9 ps (FF), 12.5 ps (SS)
    grt: setup WNS -74.4 ps, TNS -23088.3 ps (SS), hold WNS -8.3 ps (FF), 0.7 ps (SS)

=========================== =========== ===========
Stage                       6 threads   12 threads
=========================== =========== ===========
Synthesis                   not timed   3 minutes
Placement                   43 minutes  24 minutes
Scan stitching              2 minutes   1 minute
Clock tree                  87 minutes  36 minutes
Global route with repair    46 minutes  22 minutes
=========================== =========== ===========

A whole ``.ci/run`` in a fresh clone of ec4d433, with an empty ``HOME``, ran alongside and ended with exit code 0.

Second repair at global route
-----------------------------

The worst path at global route runs from ``pick_entry[2]`` to ``u_metadata.fill_word[59]``. Its launch flop is clocked at 486.7 ps through ``u_gate_table`` and seven tree levels, and its capture flop at 419.6 ps through ``u_gate_meta``, five balancing buffers, the tree and two more balancing buffers, so 67 ps of the 74.4 ps miss is clock skew between the two gated branches. On the data side an AO22x2 and an AOI221x1 each drive one load over a long wire (19.6 fF and 15.9 fF, 139.6 ps and 286.4 ps of slew).

A second repair ran in a scratch folder on four threads on ``6_grt.odb``, inside an incremental routing session so that only the changed nets were routed again (the same commands as the stage's repair, then ``detailed_placement`` and ``global_route -end_incremental``):

========================== ========== ========== ============
Step                       WNS, ps    TNS, ns    Hold FF, ps
========================== ========== ========== ============
Before                     -74.4      -23.1      -8.3
After setup repair         -72.7      -23.2      -8.3
After hold repair          -72.7      -23.2      +10.0
========================== ========== ========== ============

Setup repair ran 1,200 iterations in 15 minutes (189 resized cells, 32 buffers, 22 pin swaps, 2 clones) and stayed at -72.7 ps on ``u_read_table.refill_codes_q[30]`` (``RSZ-0062``). Hold repair added 90 buffers. The run was stopped before its final routing, so the last step was not timed. A further repair round on global-route parasitics therefore does not reach the entry condition of about -20 ps. The remaining miss comes from the skew between gated branches that the balancing chains leave, not from cells that sizing can speed up.

Detailed routing
----------------

``flow/route.tcl`` ran on ten threads in a scratch folder on the ``6_grt.odb`` of the rebuild, with ``ROUTE_END_ITERATION=2``. Setup at -74.4 ps is outside the entry condition. The run went ahead to learn how fast the router converges on this guide, since a routing to its end takes several hours.

=============== ========== =========== ==========
Iteration       Minutes    Violations  Peak, GB
=============== ========== =========== ==========
Pin access      4
0               27         72,790      39.1
1               35         21,536      43.2
2               30         18,351      43.2
=============== ========== =========== ==========

The whole stage took 95 minutes and a largest resident size of 44.2 GB, on a machine of 47 GB. Nothing else of size can run beside it. The previous run on the guide of the older tree (runs/2026-12-22-global-route-timing.rst) took 81 minutes on eight threads for its first iteration alone, for about the same count.

``scripts/drc_map.py`` on the report after iteration 2, by layer and type (largest classes) and by tile, north at the top::

    M2     Lef58EolKeepOut                 5118
    M3     Metal Spacing                   2077
    M4     Lef58EolKeepOut                 1813
    M3     Lef58EolKeepOut                 1509
    M2     Short                           1403
    M2     Lef58SpacingEndOfLine           1203

    map: 10 x 6 tiles of 24.9 x 27.9 um from (1.4, 0.3), north at the top
      y   139.6     21     48      9   1761    399    487     60     55     59     30
      y   111.7    222    385   2013    825    170    135     12    136    144     58
      y    83.8    143    330    852    189      0    989      0     63    158    149
      y    56.0    264    659    896    254      1    529      0     94    165    171
      y    28.1    204    650    564    304     40    717     23    623    680    137
      y     0.3     61     55    213    359    143    172    177     76    201     17

The densest tiles lie east of the predictor banks in the north-west (2,013 and 1,761 from x 51 to 101 um), in the centre channel with the clock root and the root gates (989, 717 and 529 from x 126 to 151 um) and in the return column west of the hold macros (623 and 680). The tiles over the macros stay near zero.

A continuation in a scratch script, ``detailed_route`` on that ``7_route.odb`` with the flow's end iteration on twelve threads, did not go on from where the router had stopped. Its iterations restart the router's schedule from 0, the first two each ended at 19,270 violations, and the third stopped 45 minutes in with an error on a pin that the earlier run had routed::

    [ERROR DRT-1231] Pin u_read_table.loc_addr_q\[20\]\[0\]$_DFFE_PP_/SE does not have access point

So detailed routing must run to its end in one run of the router, started from a saved global route, and that takes several hours at the pace above.

Not run: the later iterations of this routing, the ECO stage, the finish and sign-off. Next: lower the skew between the gated branches that the balancing chains leave, ease the pin edges of the predictor banks and the centre channel, and route from the saved global route in one run, with nothing else of size beside it.
