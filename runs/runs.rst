Runs
====

Every run of the full design that reached a stage, newest first. Timing is at SS with estimated wires. Before the clock tree the clocks are ideal and hold is at SS, so it is only indicative. From the clock tree on the clocks are propagated and hold is at FF. Overflow comes from global routing. For detailed routing the DRC column gives the router's own count of violations; the sign-off row gives extracted timing from ``signoff run`` and the router's count, and its DRC deck results are in the record.

============ ========= ============ ======== ======== ======== ========== ====== ============ ===============================
Date         Commit    Stage        WNS, ps  TNS, ns  Hold, ps Overflow   DRC    Area, um2    Record
============ ========= ============ ======== ======== ======== ========== ====== ============ ===============================
2026-12-27   b1e3258   detailed     -68.6    -1.8     -18.3    0          6      27,933       2026-12-27-strap-pair-blockage.rst
                       route,
                       extracted
2026-12-27   b1e3258   global       -2.4     -0.0     +10.0    0          not    27,933       2026-12-27-strap-pair-blockage.rst
                       route,                                             run
                       after
                       repair,
                       margin 20,
                       second
                       session
2026-12-27   b1e3258   global       -22.6    -3.6     -39.7    0          not                 2026-12-27-strap-pair-blockage.rst
                       route, 1st,                                        run
                       second
                       session
2026-12-27   338db76   global       -88.8    -24.9    -39.9    0          not                 2026-12-27-strap-pair-blockage.rst
                       route, 1st                                         run
2026-12-27   338db76   clock tree   -96.2    -90.9    +9.8     not run    not    27,858       2026-12-27-strap-pair-blockage.rst
                                                                          run
2026-12-27   338db76   scan chains  -119.2   -79.8    +15.1    not run    not                 2026-12-27-strap-pair-blockage.rst
                                                                          run
2026-12-27   338db76   placement,   -130.1   -70.3    +14.9    not run    not    26,819       2026-12-27-strap-pair-blockage.rst
                       strap pair                                         run
                       blockage
2026-12-26   4dd9b65   detailed     not run  not run  not run  0          336                 2026-12-26-short-gaps-and-funnel.rst
                       route, not
                       finished,
                       iteration
                       12
2026-12-26   4dd9b65   global       +4.1     0.0      +8.0     0          not    28,046       2026-12-26-short-gaps-and-funnel.rst
                       route,                                             run
                       after
                       repair,
                       margin 20
2026-12-26   4dd9b65   global       -95.0    -32.4    -30.7    0          not                 2026-12-26-short-gaps-and-funnel.rst
                       route, 1st                                         run
2026-12-26   4dd9b65   clock tree   -106.5   -82.6    +9.6     not run    not    27,976       2026-12-26-short-gaps-and-funnel.rst
                                                                          run
2026-12-26   4dd9b65   scan chains  -84.9    -52.9    +18.4    not run    not                 2026-12-26-short-gaps-and-funnel.rst
                                                                          run
2026-12-26   4dd9b65   placement,   -78.7    -38.5    +18.4    not run    not    26,772       2026-12-26-short-gaps-and-funnel.rst
                       funnel                                             run
                       blockage
2026-12-25   865b735   ECO round 1, not run                    not read   14                  2026-12-25-part-slot-and-wide-channel.rst
                       root gates
                       held, not
                       kept
2026-12-25   dd25ad6   make signoff not run  not run  not run  not run    not                 2026-12-25-part-slot-and-wide-channel.rst
                       stopped in                                         run
                       the finish
                       stage
2026-12-25   fc1405f   ECO round 2, +2.8     0.0      +1.0     not read   5                   2026-12-25-part-slot-and-wide-channel.rst
                       extracted
2026-12-25   fc1405f   ECO round 1, -3.0     -0.0     -10.2    not read   8                   2026-12-25-part-slot-and-wide-channel.rst
                       to iteration
                       22,
                       extracted
2026-12-25   2cdb4f4   ECO round 1, not run                    not read   104                 2026-12-25-part-slot-and-wide-channel.rst
                       not kept
2026-12-25   8bf0669   sign-off     -50.4    -0.1     -7.6     0          9      27,879       2026-12-25-part-slot-and-wide-channel.rst
                       (--record)
2026-12-25   fee4fdd   detailed     -50.4    -0.1     -7.6     0          9      27,879       2026-12-25-part-slot-and-wide-channel.rst
                       route,
                       extracted
2026-12-25   c2126d4   global       +7.8     0.0      +9.7     0          not    27,879       2026-12-25-part-slot-and-wide-channel.rst
                       route,                                             run
                       after
                       repair,
                       margin 20
2026-12-25   c2126d4   global       -28.9    -0.8     -13.9    0          not                 2026-12-25-part-slot-and-wide-channel.rst
                       route, 1st                                         run
2026-12-25   c2126d4   clock tree   -26.4    -3.9     +9.6     not run    not    27,842       2026-12-25-part-slot-and-wide-channel.rst
                                                                          run
2026-12-25   c2126d4   scan chains  -63.1    -24.2    +18.5    not run    not                 2026-12-25-part-slot-and-wide-channel.rst
                                                                          run
2026-12-25   c2126d4   placement,   -59.4    -17.6    +18.5    not run    not    26,726       2026-12-25-part-slot-and-wide-channel.rst
                       24 um                                              run
                       channel
2026-12-25   086a3aa   ECO round 1, -16.6    -1.5     -0.3     not read   5,524               2026-12-25-channel-and-eco.rst
                       extracted,
                       not kept
2026-12-25   81db6fc   tree stage,  -211.1   -408.3   not read not run    not                 2026-12-25-channel-and-eco.rst
                       channel                                            run
                       ends, trial,
                       stopped
2026-12-25   81db6fc   scan chains, -156.0   -207.6   +14.1    not run    not                 2026-12-25-channel-and-eco.rst
                       channel                                            run
                       ends, trial
2026-12-25   81db6fc   placement,   -148.6   -178.4   +14.1    not run    not    26,770       2026-12-25-channel-and-eco.rst
                       channel                                            run
                       ends, trial
2026-12-25   81db6fc   placement,   -180.8   -159.8   +18.5    not run    not    26,783       2026-12-25-channel-and-eco.rst
                       whole                                              run
                       channel,
                       trial
2026-12-24   92078ab   sign-off     -48.9    -4.4     -4.6     0          11     27,964       2026-12-24-rtl-repairs.rst
                       (--record)
2026-12-24   9af494e   detailed     -48.9    -4.4     -4.7     0          11     27,964       2026-12-24-rtl-repairs.rst
                       route,
                       extracted
2026-12-24   9af494e   global       -0.1     -0.0     +5.8     0          not    27,964       2026-12-24-rtl-repairs.rst
                       route,                                             run
                       after
                       repair
2026-12-24   9af494e   global       -90.2    -9.3     -39.6    0          not                 2026-12-24-rtl-repairs.rst
                       route, 1st                                         run
2026-12-24   5b603ca   clock tree   -99.1    -99.0    -27.6    not run    not    27,908       2026-12-24-rtl-repairs.rst
                                                                          run
2026-12-24   5b603ca   scan chains  -85.3    -49.5    +14.2    not run    not                 2026-12-24-rtl-repairs.rst
                                                                          run
2026-12-24   5b603ca   placement    -73.7    -36.8    +14.2    not run    not    26,782       2026-12-24-rtl-repairs.rst
                                                                          run
2026-12-23   49a09cf   sign-off     -18.8    -0.5     +0.7     0          2      28,091       2026-12-23-rebuild-and-route.rst
                       (--record)
2026-12-23   83c6261   ECO round 1, -18.8    -0.5     +0.7     0          2                   2026-12-23-rebuild-and-route.rst
                       extracted
2026-12-23   740e89d   detailed     -77.0    -0.8     -6.3     0          1      28,086       2026-12-23-rebuild-and-route.rst
                       route,
                       extracted
2026-12-23   740e89d   global       +0.2     0.0      +8.1     0          not    28,086       2026-12-23-rebuild-and-route.rst
                       route,                                             run
                       after
                       repair
                       (rebuild)
2026-12-23   c5f4af7   global       +0.2     0.0      +8.1     0          not    28,086       2026-12-23-wire-estimate.rst
                       route,                                             run
                       after
                       repair
2026-12-23   c5f4af7   global       -40.9    -6.5     -31.9    0          not                 2026-12-23-wire-estimate.rst
                       route, 1st,                                        run
                       critical
                       nets
2026-12-23   0f20dbe   global       -192.7   -95.9    -42.4    0          not                 2026-12-23-wire-estimate.rst
                       route, 1st                                         run
2026-12-23   c705a9c   clock tree   -83.9    -36.8    +9.0     not run    not    28,051       2026-12-23-wire-estimate.rst
                       (estimate                                          run
                       1.25)
2026-12-23   c705a9c   scan chains  -76.7    -50.7    +15.7    not run    not                 2026-12-23-wire-estimate.rst
                       (estimate                                          run
                       1.25)
2026-12-23   c705a9c   placement    -68.1    -37.8    +15.7    not run    not    26,762       2026-12-23-wire-estimate.rst
                       (estimate                                          run
                       1.25)
2026-12-23   4a57f3e   global       -135.8   -48.3    -0.4     0          not    28,128       2026-12-23-wire-estimate.rst
                       route,                                             run
                       after
                       repair
2026-12-23   2afd394   global       -235.5   -104.4   -41.4    0          not                 2026-12-23-stacked-gap.rst
                       route, 1st,                                        run
                       chains at
                       drivers
2026-12-23   2afd394   clock tree,  -104.0   -9.8     +9.3     not run    not                 2026-12-23-stacked-gap.rst
                       chains at                                          run
                       drivers
2026-12-23   399d979   global       -291.1   -203.6   -227.2   0          not                 2026-12-23-stacked-gap.rst
                       route, 1st,                                        run
                       stopped
                       (GRT-0229)
2026-12-23   a036bc6   clock tree   -94.7    -13.4    +9.6     not run    not                 2026-12-23-stacked-gap.rst
                                                                          run
2026-12-23   a036bc6   scan chains  -107.4   -64.3    +18.3    not run    not                 2026-12-23-stacked-gap.rst
                                                                          run
2026-12-23   a036bc6   placement    -90.3    -43.2    +18.3    not run    not                 2026-12-23-stacked-gap.rst
                                                                          run
2026-12-23   3ed9818   sign-off,    -156.8   -69.8    -3.4     0          4      27,652       2026-12-23-routing-and-eco.rst
                       scratch, no
                       ECO
2026-12-23   3ed9818   ECO round    -156.8   -69.8    -3.4                4                   2026-12-23-routing-and-eco.rst
                       0,
                       extracted
2026-12-23   3ed9818   detailed                                           4      27,652       2026-12-23-routing-and-eco.rst
                       route, 22nd
                       iteration,
                       end
2026-12-22   261a25a   detailed                                           4                   2026-12-22-global-route-repair
                       route, 30th                                                            .rst
                       iteration
2026-12-22   261a25a   detailed                                           18,174              2026-12-22-global-route-repair
                       route, 3rd                                                             .rst
                       iteration
2026-12-22   ecc1801   global       -29.3    -2.7     +9.9     0          not    27,652       2026-12-22-global-route-repair
                       route,                                             run                 .rst
                       incremental
                       repair,
                       trial
2026-12-22   ecc1801   global       -98.9    -15.2    -15.1    0          not                 2026-12-22-global-route-repair
                       route, 1st,                                        run                 .rst
                       signal 1.2
                       clock 1.0,
                       trial
2026-12-22   ecc1801   clock tree,  -77.2    -27.5    +9.1     not run    not    27,564       2026-12-22-global-route-repair
                       signal 1.2                                         run                 .rst
                       clock 1.0,
                       trial
2026-12-22   ecc1801   global       -53.5    -10.4    -4.7     0          not    27,870       2026-12-22-global-route-repair
                       route,                                             run                 .rst
                       balanced
                       again, trial
2026-12-22   ecc1801   clock tree,  -105.1   -60.1    +9.9     not run    not    27,947       2026-12-22-global-route-repair
                       padding,                                           run                 .rst
                       trial
2026-12-22   ecc1801   placement,   -53.4    -12.8    +18.3    not run    not    26,743       2026-12-22-global-route-repair
                       padding,                                           run                 .rst
                       trial
2026-12-22   ec4d433   detailed                                           19,270              2026-12-22-detailed-routing
                       route, run                                                             .rst
                       again on the
                       3rd, stopped
                       (DRT-1231)
2026-12-22   ec4d433   detailed                                           18,351              2026-12-22-detailed-routing
                       route, 3rd                                                             .rst
                       iteration
2026-12-22   ec4d433   global route -72.7    -23.2    +10.0    not run    not                 2026-12-22-detailed-routing
                       second                                             run                 .rst
                       repair,
                       trial
2026-12-22   ec4d433   global route -74.4    -23.1    -8.3     0          not    27,655       2026-12-22-detailed-routing
                       after repair                                       run                 .rst
                       (rebuild)
2026-12-22   021a1d1   global route -74.4    -23.1    -8.3     0          not    27,655       2026-12-22-global-route-timing
                       after repair                                       run                 .rst
2026-12-22   021a1d1   global route -125.5   -46.3             0          not                 2026-12-22-global-route-timing
                       before                                             run                 .rst
                       repair
2026-12-22   021a1d1   clock tree   -37.8    -5.0     +9.9     not run    not    27,594       2026-12-22-global-route-timing
                       (estimate                                          run                 .rst
                       x1.1)
2026-12-22   021a1d1   scan chains  -49.4    -15.0    +18.3    not run    not                 2026-12-22-global-route-timing
                                                                          run                 .rst
2026-12-22   021a1d1   placement    -36.9    -7.8     +18.3    not run    not    26,541       2026-12-22-global-route-timing
                       (estimate                                          run                 .rst
                       x1.1)
2026-12-22   68e092b   detailed                                           71,964              2026-12-22-global-route-timing
                       route, 1st                                                             .rst
                       iteration
                       (0.15, 0.1,
                       0.05)
2026-12-22   68e092b   global route -89.6    -27.9    -43.5    0          not    27,378       2026-12-22-global-route-timing
                       (none held                                         run                 .rst
                       back), trial
2026-12-22   68e092b   global route -110.3   -44.1    -52.6    0          not    27,378       2026-12-22-global-route-timing
                       (0.15, 0.1,                                        run                 .rst
                       0.05), trial
2026-12-22   68e092b   global route -195.5   -108.4   -71.1    0          not    27,378       2026-12-22-global-route-timing
                       (0.3, 0.2,                                         run                 .rst
                       0.1), trial
2026-12-22   68e092b   global route -428.5   -705.4   -142.4   0          not    27,378       2026-12-22-global-route-timing
                       (0.45, 0.3,                                        run                 .rst
                       0.15), no
                       repair
2026-12-22   a934615   global route                            0          not    27,378       2026-12-22-clock-tree.rst
                       (M2 to M4                                          run
                       0.45, 0.3,
                       0.15)
2026-12-22   90ee483   global route                            left after not    27,378       2026-12-22-clock-tree.rst
                       (0.65, 0.5,                             27 of 50   run
                       0.3)                                    extra
                                                               iterations
2026-12-22   90ee483   clock tree   -0.9     -0.0014  +8.8     not run    not    27,378       2026-12-22-clock-tree.rst
                                                                          run
2026-12-22   c81807a   scan chains  -14.8    -0.95    +14.7    not run    not                 2026-12-22-clock-gates.rst
                                                                          run
2026-12-22   c81807a   placement    -0.7     -0.0025  +13.9    not run    not    26,396       2026-12-22-clock-gates.rst
                                                                          run
2026-12-21   120ee3d   sign-off     -129.7   -43.5    -55.7    not run    51,840 27,153       2026-12-21-signoff-pass.rst
                       (extracted)
2026-12-21   120ee3d   detailed                                           51,840              2026-12-21-signoff-pass.rst
                       route, 1st
                       iteration
2026-12-21   120ee3d   global route -97.6    -27.9    -58.2    0          not    27,153       2026-12-21-signoff-pass.rst
                                                                          run
2026-12-21   120ee3d   clock tree   -6.1     -0.044   -54.7    not run    not    27,153       2026-12-21-signoff-pass.rst
                                                                          run
2026-12-21   120ee3d   scan chains  -130.9   -16.1    +18.3    not run    not                 2026-12-21-signoff-pass.rst
                                                                          run
2026-12-21   120ee3d   placement    -29.4    -0.36    -115.7   not run    not                 2026-12-21-signoff-pass.rst
                                                                          run
2026-12-21   3f4417c   detailed                                           45,784              2026-12-21-full-pass.rst
                       route, 1st
                       iteration
2026-12-21   3f4417c   global route -135.6   -25.3    -122.6   0          not    25,933       2026-12-21-full-pass.rst
                                                                          run
2026-12-21   3f4417c   clock tree   -75.8    -0.19    -134     not run    not    25,933       2026-12-21-full-pass.rst
                                                                          run
2026-12-21   3d5621c   placement    -29.4    -0.36    -115.7   not run    not                 2026-12-21-clock-tree.rst
                                                                          run
2026-12-21   3f4417c   scan chains  -15.2    -0.26    +18.3    not run    not                 2026-12-21-full-pass.rst
                                                                          run
2026-12-21   3f4417c   placement    +1.4     0.0      +18.3    not run    not    24,668       2026-12-21-full-pass.rst
                                                                          run
2026-12-21   none      placement    +2.2     0.0      +18.4    not run    not    24,697       2026-12-21-throughput.rst
                                                                          run
2026-12-21   none      global route -437     -166     -127     0          not    24,913       2026-12-21-first-pass.rst
                                                                          run
2026-12-21   none      clock tree   -385     -105     -129     not run    not                 2026-12-21-first-pass.rst
                                                                          run
2026-12-21   none      scan chains  -7.0     -0.072   -5.6     not run    not                 2026-12-21-scan.rst
                                                                          run
2026-12-21   none      placement    +3.7     0.0      +18.4    not run    not    24,170       2026-12-21-scan.rst
                                                                          run
2026-12-21   d965197   placement    -0.4     -0.0004  +18.3    not run    not    24,178       2026-12-21-placement.rst
                                                                          run
2026-12-20   5b1af5a   placement    -413     -17.3    +18.2    not run    not    24,107       2026-12-20-placement.rst
                                                                          run
2026-12-20   none      placement    -292     -106     +17.3    not run    not                 2026-12-20-placement.rst
                                                                          run
2026-12-20   94f4105   placement    -490     -715     +18.3    not run    not    24,000       2026-12-20-placement.rst
                                                                          run
2026-12-20   none      placement    -346     -335     +18.4    not run    not    23,817       2026-12-20-placement.rst
                                                                          run
2026-12-20   none      placement    -191     -207     +17.8    not run    not    23,345       2026-12-20-placement.rst
                                                                          run
2026-12-20   94f4105   synthesis                                                 21,365       2026-12-20-first-synthesis.rs
============ ========= ============ ======== ======== ======== ========== ====== ============ ===============================

Commit "none" marks a run on RTL that was changed before it was committed. A trial is a run of one stage's script in a scratch folder, on the database of the run named in its record, with the one setting in its row changed. The channel trials of 2026-12-25 ran in the build folder from the floorplan on, with one change to the floorplan script each. The full pass of 3f4417c, the trial placement of 3d5621c and the sign-off pass of 120ee3d use the frozen RTL of 0738087. The area is that of standard cells and macros together.
