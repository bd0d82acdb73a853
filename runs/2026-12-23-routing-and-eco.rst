Detailed routing to its end, and the ECO stage
==============================================

What ran
--------

The flow of commit 261a25a through global routing, from the stage databases of a rebuild of commit ecc1801 in a scratch folder: placement, scan stitching and the tree stage of that rebuild, and the global route of the incremental-repair trial of runs/2026-12-22-global-route-repair.rst (setup WNS -29.3 ps, TNS -2.7 ns at SS, hold +9.9 ps at FF, no overflow). The flow files of those stages differ from commit 261a25a only in comments and in the clock-wire factor that ``CLOCK_WIRE_SCALE`` can set apart for trials (unset here), so the databases were taken into ``build/`` with stamps of the committed files, and ``make route`` and ``make eco`` ran from them.

- Detailed routing: ``make route THREADS=10`` at commit 3ed9818, which ends the router at iteration 22.
- ECO: ``make eco THREADS=14`` at commit 2c09589.

Detailed routing
----------------

The router repeated the earlier run of the same global route to the last digit (72,465, 20,798 and 18,174 violations after iterations 0 to 2; 37 after iteration 11; 4 from iteration 20 on). It ended after iteration 22 in 3 hours 13 minutes on ten threads (24 h 19 min of CPU), at a peak of 41.8 GB, with 1,209,730 um of wire and 1,586,585 vias, and no antenna violation. The four violations it kept::

    violation type: Metal Spacing
        srcs: inst:u_return.u_hold0.u_ram net:u_return.u_hold1.rdata\[0\]
        bbox = (236.1020, 72.3360) - (236.1380, 72.3840) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_metadata.u_way2.u_ram net:u_metadata.u_way0.rdata\[0\]
        bbox = (128.1800, 84.5280) - (128.2160, 84.5760) on Layer M4
    violation type: Metal Spacing
        srcs: net:_066055_ net:VSS
        bbox = (93.2250, 138.7630) - (93.2400, 138.7970) on Layer M3
    violation type: Metal Spacing
        srcs: inst:u_metadata.u_way3.u_ram net:u_metadata.u_way1.rdata\[0\]
        bbox = (142.2160, 84.5280) - (142.2520, 84.5760) on Layer M4

Three of them lie at the three stacked pairs of macros. The floorplan abuts each pair (``u_way0`` on ``u_way2`` at y 84.528, ``u_way1`` on ``u_way3``, ``u_hold1`` on ``u_hold0`` at y 72.336), and the upper macro's lowest pin, ``rdata[0]`` on M4, lies on its south edge: the pin's shape touches the obstruction of the macro below. No route of that net can clear it, so the fix is a gap between the stacked macros in the floorplan, which needs the whole layout built again. A floorplan with the stacked macros two rows apart (gaps of 0.576 and 0.528 um, commit 0c73398) failed ``make check-floorplan`` in a scratch run of the CI flow targets::

    FAIL channel: 0.576 um between u_metadata.u_way0.u_ram and u_metadata.u_way2.u_ram, under 14.0
    FAIL channel: 0.576 um between u_metadata.u_way1.u_ram and u_metadata.u_way3.u_ram, under 14.0
    FAIL channel: 0.528 um between u_return.u_hold0.u_ram and u_return.u_hold1.u_ram, under 14.0

The plan allows rows between macros under 14 um only where they are blocked, and the check counts any gap under 14 um as a channel. The gap was taken out again, so the floorplan is the abutted one until the check tells a blocked gap from a channel. The fourth is a signal wire beside a supply rail on M3.

Extracted timing against global-route timing
--------------------------------------------

Extraction of the routed database (the ECO stage's round 0) gave setup WNS -156.8 ps and TNS -69.8 ns at SS, hold -3.4 ps at FF and +6.9 ps at SS, where the global route's own parasitics had given -29.3 ps, -2.7 ns and +9.9 ps. The worst path, from ``rp_entry[0]`` to ``i1_addr[26]``, had 16.3 ps of slack on global-route parasitics; extracted, its data arrives 164.6 ps later, with the clocks within a few picoseconds of their global-route figures. The difference lies on its long nets driven by small cells::

    global route                                          extracted
    cap fF  slew ps  delay ps                              cap fF  slew ps  delay ps
    20.6    66.9     112.8   place22084/Y (BUFx5)          25.0    74.7     124.6
    15.5    64.8     105.5   place22083/Y (BUFx3)          19.1    82.3     131.7
    15.8    248.1    116.6   _138322_/Y (AOI21x1)          21.9    343.5    152.2
    14.3    229.2    201.6   _138327_/Y (AND5x1)           17.8    286.7    247.3

Over the 23,926 nets with more than 2 fF of wire, the extracted wire capacitance is 1.13 times the global route's estimate at the median (1.11 in total; 0.87 at the 10th percentile and 1.30 at the 90th), from a scratch comparison of both databases' nets at SS. Repair at global route therefore closes against wires about a tenth lighter than the extracted ones, and every path that it leaves at a few picoseconds of slack through a weakly driven long net comes out short. The extracted misses fall on 1,200 or so endpoints, most in ``u_metadata.fill_word`` (245 of the first 2,000 paths), ``u_read_table.state_q`` (216), ``u_read_table.refill_codes_q`` (192) and ``u_return.r2_data_q`` (158).

Shift-mode hold on the global route
-----------------------------------

The global route timed in a scratch session with only the shift constraints (constraints/cru_shift.sdc) on its own parasitics gave hold +11.1 ps at FF and +38.3 ps at SS, no path below zero. The -134.1 ps of the pending row came from the sign-off pass's routing, before scan_in port buffers, restitching on the tree and hold repair with ``scan_en`` free.

ECO stage
---------

``make eco THREADS=14`` (commit 2c09589, the whole stage in one OpenROAD session) extracted the routed database (round 0, figures above) and ran its first round: ``repair_design`` fixed 75 slew violations (17 resized, 60 buffers), setup repair took WNS from -156.8 to -109.9 ps and TNS to -31.1 ns (869 resized, 23 cloned, 117 pin swaps, one buffer; 451 endpoints left, RSZ-0062), and hold repair added 6 buffers. The round changed 809 cells and took the wires of 1,972 nets off. Three minutes into the first iteration of the round's detailed routing, the kernel killed the session at 49.0 GB of resident memory (``Out of memory: Killed process ... openroad.bin``): the router on the whole die and the timing graph with both corners' extracted parasitics did not fit in the machine's 47 GB together, and make deleted the stage's database.

The stage is now a tclsh driver (flow/eco.tcl) that runs each step of a round in an OpenROAD session of its own (flow/eco_step.tcl): extraction and timing, repair, detailed routing, and a last report. The router's session loads no timing views. Its steps on this database in a scratch folder on four threads:

- extraction and timing (round 0): 4 minutes 23 seconds, 3.6 GB, the same figures as the one-session stage to the last digit;
- repair (round 1): 13 minutes 31 seconds, 4.7 GB, the same 809 cells and 1,972 nets.

The routing step of round 1 started on ten threads after the scratch sign-off below. About ten minutes in, the router stopped on a pin of a net that the round had not touched::

    [ERROR DRT-1231] Pin u_locator.v1_word\[46\]$_DFFE_PP_/SE does not have access point
    eco: round 1, no access point for u_locator.v1_word\[46\]$_DFFE_PP_/SE, net net29522 routed again

The step destroyed that net's wires and ran the router again, which passed the point. Its first iteration, about 16 minutes on the whole die at 39.5 GB, left 26,628 violations, against the 4 that the round started from: routing the 1,972 nets again around 809 legalized cells opened the die's routing again rather than patching it. The run was in its second iteration when this record was written, and its end is not part of it. A round of this size costs about as much as the iterations of the route stage after its third, so the ECO needs far fewer changed cells, which the scaled global-route parasitics of commit 0c73398 are meant to give.

Sign-off of the routed database, without ECO
--------------------------------------------

The routed database went through ``flow/finish.tcl`` unchanged (fillers, netlists, SPEF, GDS; 7 minutes 19 seconds, 5.6 GB) in a scratch folder, and ``signoff run signoff/cru.toml`` (signoff 1.6d) ran in full on it in 42 minutes. It is no sign-off of the design: the ECO stage had not run, and without ``--record``. Its verdict::

    SIGNOFF FAIL cru (not signed off): 21 passed; failed: drc, lvs, electrical, rebuilt;
      open: routing, slack, clocks, record; not applicable: lock, frozen, antenna, levels, faults

By check, against the sign-off pass of runs/2026-12-21-signoff-pass.rst:

============== ====================================================== ==========================================
Check          Sign-off pass (routing cut after one iteration)        This routing, no ECO
============== ====================================================== ==========================================
routing        38 rule classes, 6,079 shorts                          4 markers: the 3 at the abutted macros and
                                                                      the M3 spacing; no short, open or wire
                                                                      outside the die
drc            18 rule items fail in 96 of 476 windows                no item fails in 96 windows (0 violations;
                                                                      53,977 markers in 15 rules that the tool
                                                                      leaves unjudged)
lvs            2,546 shorts                                           no item fails
slack, setup   -129.7 ps at SS                                        -156.8 ps at SS, 1,218 of 35,841 endpoints,
                                                                      TNS -69.8 ns
slack, hold    -55.7 ps at FF (func)                                  -3.4 ps at FF (func, 3 endpoints); shift
                                                                      -49.9 ps at SS, -44.9 at TT, -43.2 at FF
                                                                      (12 to 14 endpoints, from ``scan_in``
                                                                      ports to scan inputs)
clocks         121 pins over 60 ps at TT, worst 138 ps                146 of 16,981 pins over 60 ps at TT, worst
                                                                      138.7 ps
                                                                      (``u_predictor.train_index_q[0][8]``)
electrical     389 pins over 320 ps at SS, worst 430 ps; ``scan_in``  302 pins over at SS, worst 447 ps, 73 at TT
               ports unbuffered                                       and 69 at FF (worst 447 ps at FF on a net
                                                                      of 36 loads driven by one BUFx12f); port
                                                                      buffers pass
rtl, structure fail                                                   pass
ir             1.52% VDD                                              1.38% (9.6 mV), static
power                                                                 81.0 mW on the workload at TT, 49.4 mW of
                                                                      it in the SRAMs
rebuilt                                                               error: the scratch folder had no hand-off
                                                                      package
============== ====================================================== ==========================================

The pending rows of LVS shorts, DRC rules and port buffers failed as stale (``nothing fails under the pending row``), and are removed. The shift-mode hold misses after extraction contrast with the global route's +11.1 ps at FF under the shift constraints alone; the paths start at ``scan_in`` ports, which the functional constraints leave untimed, so the flow's hold repair, which frees ``scan_en`` but keeps the functional port constraints, does not see them.

Clock tree trial
----------------

A trial of the tree stage with ``-distance_between_buffers 50`` (buffers on the tree's long wires every 50 um) on four threads, from the rebuild's stitched placement, took 34 minutes and 2.8 GB and was left out:

============================ ============== ==============
Tree stage, estimated wires   Flow           50 um
============================ ============== ==============
Setup WNS / TNS at SS         -37.8 / -5.0   -46.2 / -13.5
Hold at FF                    +9.9           +9.4
``clk`` spread at SS          69.1           64.4
``clk`` spread at FF          65.4           81.7
Instances                     130,075        130,441
============================ ============== ==============

Not run
-------

Hold repair over the paths from the ``scan_in`` ports (``free_shift_paths`` in flow/shift_paths.tcl, tried only on a two-cell netlist, where the path from the port was cut, timed after ``unset_path_exceptions`` and cut again), the routing step and later rounds of the split ECO stage, the finish and sign-off after it, the hand-off package, the scan shift, four-state and idle-power scripts on this routing, and CI. The scaled global-route parasitics (commit 0c73398) have not run. The scratch floorplan with the stacked macros apart placed ``u_way0`` and ``u_way1`` at y 84.816 um over ways ending at 84.240 um, and ``u_hold1`` at 72.864 um over ``u_hold0`` ending at 72.336 um.
