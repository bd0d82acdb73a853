# Quiberon-CRU

Quiberon-CRU is the speculative compressed-memory read unit of one DDR5-6400 channel of a CXL memory expander. It accepts one read per 800 MHz cycle from the CXL.mem transaction layer, predicts where the compressed line lies in DRAM, sends a speculative read to the memory scheduler while the metadata lookup runs, then confirms, cancels or lets that read proceed, and passes the returned line, aligned to byte zero, to the decompressor. It is built in ASAP7 from LVT and RVT cells, without SLVT, with eight SRAM macros.

![Design after detailed routing](runs/route.png)

Detailed routing of the repaired RTL (`make route THREADS=12` on the flow files of commit 9af494e, from an empty build folder), before the ECO stage and the fillers, standard cells in grey and clock cells in orange: predictor banks in the north-west, the four metadata ways around the centre channel that holds the clock root and the root clock gates, with a gap of two rows between each stacked pair, the hold macros on the east edge, and the read table filling the west half. The 11 routing violations lie in the centre channel between the lower pair of ways. Drawn by `make picture` (runs/2026-12-24-rtl-repairs.rst).

## Status

The design is not signed off. The RTL of commit 5b603ca carries three repairs, each with a testbench test that fails on the RTL before it: an owner served by its own refill no longer sends a queued metadata command, `dc_valid`, `sc_cmd_valid` and `sc_vrd_valid` fall with `rst_n` ahead of the first edge of a core reset, and part 1's command slot goes only to the data command of a split line whose part 1 is due (design review C-10). The outline is frozen at a die of 270.432 x 169.020 um (core 268.272 x 166.860 um). The netlist starts at 56.4% utilization in it against the target of 53% within one point, a miss listed in `signoff/pending` that the floorplan check reports as open.

The repaired RTL ran through the flow from an empty build folder (runs/2026-12-24-rtl-repairs.rst). Global routing after repair gives setup WNS -0.1 ps, TNS -0.1 ps at SS and hold +5.8 ps at FF without overflow. Detailed routing (3 hours 17 minutes on twelve threads, 43.5 GB) left 11 violations, all in the centre channel between the lower pair of metadata ways, where the placement fills the channel between the ways' facing read data pins with logic. Extracted, the routing gives setup WNS -48.9 ps, TNS -4.41 ns at SS and hold -4.7 ps at FF. ECO round 1 on this routing (commit 086a3aa, runs/2026-12-25-channel-and-eco.rst) moved the 134 cells beside the 11 violations, repaired setup to -16.6 ps and hold to -0.3 ps at FF, but its detailed routing, which worked over the whole die again, left 5,524 violations after its 12 iterations, most of them on M4 to M7 over the east metadata ways where the ways' pin nets leave the channel. That round is not kept: the ECO stage now ends on the round before whenever a round's routing is worse, so it keeps the routing itself, and the sign-off figures below are those of that routing. Two placements with soft blockages in the centre channel took placement to -180.8 and -148.6 ps (against -73.7 ps), with the fill-word paths worst, and were stopped.

The first full sign-off run of this layout (`make signoff THREADS=12 ECO_ROUNDS=0 SIGNOFF_FLAGS=--record` at commit 92078ab; runs/signoff.csv) ended in SIGNOFF FAIL: 23 checks passed, among them the rtl, equivalence and structure checks, gate-level simulation, the bench and mutants, DRC on its 96 windows, IR drop (1.55%), power and port skew. Setup (-48.9 ps at SS), hold (-4.6 ps at FF functional, -18.3 ps at SS in shift), clock slew (4 pins at TT), data slew (29 pins at SS), the 11 routing violations and their 6 LVS shorts are open, as is `rebuilt`, which compared the package with the hand-off views of the last layout; those views were then copied from this run's package, and `rebuilt` alone passed on the copy. The project's own scripts of `make signoff` ran on the final netlist and database after it.

The flow reached this through changes at several causes (runs/2026-12-23-stacked-gap.rst, runs/2026-12-23-wire-estimate.rst): global-route parasitics scaled by 1.13 to match extraction, ECO steps in OpenROAD sessions of their own, the stacked macros two rows apart, a clock buffer of its own for each SRAM clock pin, slow clock leaves split, balancing chains beside their driver, the tree's non-default rules taken off before global routing, a wire estimate of 1.25 times the platform's figures at placement and the tree stage, earlier clocks for registers that launch many misses, and global routing that gives its critical tenth of nets low-resistance layers. The ECO stage's repair now frees `scan_en` and `scan_mode` around `repair_design` and repairs slews once more after its setup and hold repair, because the functional case analysis had kept `repair_design` off the scan enable nets, and it moves the standard cells within 1 um of each of the last routing's violations out of the way before routing again.

Each open item stands in `signoff/pending` with its figure.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, placed | 1.25 ns, WNS at least -62 ps before the clock tree | -73.7 ps, TNS -36.8 ns, on wires estimated 1.25 times the platform's figures (open) | runs/2026-12-24-rtl-repairs.rst | 5b603ca |
| Core clock at SS, after the tree | 1.25 ns | -99.1 ps, TNS -99.0 ns, after repair on wires estimated 1.25 times the platform's figures | runs/2026-12-24-rtl-repairs.rst | 5b603ca |
| Core clock at SS, global route | 1.25 ns | -0.1 ps, TNS -0.1 ps, after repair, critical nets on low-resistance layers | runs/2026-12-24-rtl-repairs.rst | 9af494e |
| Hold at FF, global route | no violation | +5.8 ps after repair (+21.1 ps at SS) | runs/2026-12-24-rtl-repairs.rst | 9af494e |
| Clock slew at TT | at most 60 ps | 4 clock pins over, worst 99.4 ps (open) | runs/2026-12-24-rtl-repairs.rst | 92078ab (sign-off) |
| Data slew at SS | at most 320 ps | 29 pins over, worst 367.9 ps, on the routing that the ECO stage keeps (open) | runs/2026-12-24-rtl-repairs.rst | 92078ab (sign-off) |
| Hold at FF, after the tree | no violation | -27.6 ps at one scan input whose capture clock ends in a long wire, repaired at global routing | runs/2026-12-24-rtl-repairs.rst | 5b603ca |
| `clk` insertion at SS, after the tree | under half the period | 438.6 to 527.0 ps, spread 88.4 ps on estimated wires; 373.2 to 536.1 ps, spread 162.9 ps routed (aim 40 ps, open) | runs/2026-12-24-rtl-repairs.rst | 5b603ca, 92078ab (sign-off) |
| Setup at SS, extracted | no violation | -48.9 ps, 404 of 35,840 endpoints, TNS -4.41 ns, on the routing that the ECO stage keeps; ECO round 1 reached -16.6 ps on a routing with 5,524 violations, not kept (open) | runs/2026-12-24-rtl-repairs.rst, runs/2026-12-25-channel-and-eco.rst | 92078ab (sign-off), 086a3aa |
| Hold, extracted, functional | no violation | -4.6 ps at FF, 14 endpoints from `rr_data` ports, on the routing that the ECO stage keeps (open) | runs/2026-12-24-rtl-repairs.rst | 92078ab (sign-off) |
| Hold in shift, extracted | no violation | -18.3 ps at SS, `scan_in[12]` to its first flop (open) | runs/2026-12-24-rtl-repairs.rst | 92078ab (sign-off) |
| Detailed routing | no violation | 11 after iteration 22, all in the centre channel between the lower metadata ways; ECO round 1 left 5,524, not kept (open) | runs/2026-12-24-rtl-repairs.rst, runs/2026-12-25-channel-and-eco.rst | 9af494e, 92078ab (sign-off), 086a3aa |
| DRC, LVS | limits file | no DRC item fails in 96 of 476 windows; LVS fails on the 6 shorts of the routing violations (open) | runs/2026-12-24-rtl-repairs.rst | 92078ab (sign-off) |
| IR drop | at most 3% | 1.55% (10.8 mV) on VSS, 1.45% on VDD, static, 83.4 mW | runs/2026-12-24-rtl-repairs.rst | 92078ab (sign-off) |
| Idle power | at most 15% of full load | 6.57% (2.557 of 38.891 mW at TT, standard cells) | runs/2026-12-24-rtl-repairs.rst | 92078ab (make signoff) |
| RTL match of the layout netlist | every register | 7 of 7 items of the `rtl` check; 13 of 53,332 points on random cycles | runs/2026-12-24-rtl-repairs.rst | 92078ab (sign-off) |
| Reads per cycle, workload | at least 0.6 | 0.606 | runs/2026-12-24-rtl-repairs.rst | 92078ab (sign-off) |
| Request to verdict | at most 8 cycles | 8 | runs/2026-12-24-rtl-repairs.rst | 92078ab (sign-off) |
| Testbench runs | all pass | 16 of 16 items, twelve runs | runs/2026-12-24-rtl-repairs.rst | 92078ab (sign-off) |
| Coverage | 90% of lines and branches | 99.2% and 98.7% | runs/2026-12-24-rtl-repairs.rst | 92078ab (sign-off) |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | runs/2026-12-24-rtl-repairs.rst | 92078ab (sign-off) |
| Cells | 100,000, up to 1.5 times synthesized | 106,771 synthesized, 127,365 placed in the final database | runs/2026-12-24-rtl-repairs.rst | 92078ab (sign-off) |
| Outline | frozen, 45,700 to 45,710 um2, 53% starting utilization | 270.432 x 169.020 um (45,708 um2), 56.4% starting utilization (miss, listed) | runs/2026-12-24-rtl-repairs.rst | 5b603ca |
| Scan | 16 chains, lockup latch at each clock crossing | 16 chains of 1,060 or 1,061 flops, 2 lockups, stitched again on the tree | runs/2026-12-22-clock-tree.rst | 90ee483 |
| SLVT instances | none | none in the synthesized, scan, final and hand-off netlists (132,680 instances in the final netlist, 663,888 with fill and taps) | runs/2026-12-24-rtl-repairs.rst | 92078ab (make signoff) |

Closed: the specification, interface and design review documents, both Murphi models, the RTL at full size with its three repairs and their tests, the testbench with its reference model and the reset release checks, both mutant bars, the SDC of both modes, the hand-off package and its check, the scan shift simulation, and the idle-power, four-state, SLVT and floorplan checks. In the recorded sign-off run of commit 92078ab, the rtl, equivalence and structure checks, gate-level simulation, the bench, coverage and mutants, DRC on its 96 windows, IR drop, power, port skew and the SDC checks pass.

Open: extracted setup (-48.9 ps), hold in both modes, clock and data slew, the 11 routing violations in the centre channel between the lower metadata ways and their LVS shorts, the clock spread (162.9 ps at SS routed against an aim of about 40, though the port registers lie within the clocks check's window), and the starting utilization of 56.4% against 53%. The ECO stage cannot close them on this routing, since its router reworks the whole die and does not converge within a round over the east ways; the next layout needs room for the ways' pin nets there before detailed routing (a global-route capacity adjustment over the ways on M4 to M7, or a wider channel) and setup margin at global routing for the 48.8 ps that extraction lost. The tree and global-route stages of the committed flow now free `scan_en` and `scan_mode` around `repair_design` as the ECO stage does; they have not run with it, so the layout above comes from those stages as they were at commit 9af494e. The hand-off views in `handoff/` were written from the final database of this layout (commit 92078ab), which is not signed off, and must be written again from the signed-off one.

## Use

The test command, which `.ci/run` calls, is `make ci`. It runs `signoff run signoff/cru.toml --only lock,design,bench,coverage,mutants` beside the flow through scan stitching, and then `signoff run --early` on the stitched database, the SLVT and floorplan checks with the scan chains, the scan shift simulation and the four-state simulation, each check with its bad input. CI places in `build/flow_ci` without timing-driven placement or timing repair, since its checks are structural. A whole `.ci/run` in a fresh clone took 18 minutes on commit 834d1ae. `make place` gives the placed timing, in about 35 minutes on six threads and 24 on twelve. `make grt THREADS=10` takes 1 hour 31 to 48 minutes from an empty build folder: synthesis, floorplan and grid 6 minutes, placement 32, scan 1, the tree stage 27 to 54, global routing 19 to 25 (runs/2026-12-23-rebuild-and-route.rst, runs/2026-12-24-rtl-repairs.rst). `make route` then took 1 hour 28 minutes on fourteen threads (45.2 GB) for the last layout and 3 hours 17 minutes on twelve (43.5 GB) for the repaired RTL, whose routing converged slowly in one region, and a round of `make eco THREADS=12` took an hour on the last layout and two on this one (its router 1 hour 12 minutes at 43.9 GB, runs/2026-12-25-channel-and-eco.rst), so nothing else of size can run beside them. `ECO_ROUNDS=N` caps the ECO stage's rounds for one run. A full `signoff run` took 54 minutes (runs/2026-12-24-rtl-repairs.rst).

| Target | Does |
|---|---|
| `make sim` | builds the testbench with Verilator and runs every run of `design.json` |
| `make model` | runs both Murphi models (outside CI, needs the Debian package rumur) |
| `make synth`, `floorplan`, `pdn`, `place`, `scan` | the front-end stages, each redone only when its inputs' content changes |
| `make cts`, `grt`, `route`, `eco`, `gds` | the back-end stages to the final database and GDS; `eco` repairs on extracted parasitics in rounds, each step in an OpenROAD session of its own |
| `make signoff` | every stage to GDS, the hand-off package, `signoff run signoff/cru.toml` in full with any `SIGNOFF_FLAGS` (such as `--record`), then the project's own scripts; `ROUTE_END_ITERATION=N` stops detailed routing after iteration N |
| `make handoff`, `handoff-check`, `handoff-check-bad`, `handoff-commit` | the hand-off package from the final database, its read-back check, the check on a damaged view, and the copy of its text views into `handoff/` |
| `make early`, `check-slvt`, `check-floorplan`, `check-scan-bad`, `check-clock` | the flow's checks |
| `make picture` | a PNG of a database's standard cells, clock cells and macros (`PICTURE_ODB`, `PICTURE_PNG`; global route by default) |
| `make drc-map`, `drc-map-bad` | the router's violations by layer, type and tile of the die |
| `make scan-shift`, `scan-shift-bad` | shifts a pattern through every scan chain of the netlist |
| `make idle-power`, `idle-power-bad` | the ratio of idle to full-load standard-cell power |
| `make four-state`, `four-state-bad` | the four-state simulation of the synthesized netlist in Icarus |

Tools that the project needs: `signoff` (the sign-off command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, `jq` and `bc`, and rumur for `make model`. Build outputs go to `build/`.

## Documents

- doc/specification.rst: the specification, with pipeline, units, clocking and sizes
- doc/interface.rst: ports, registers, protocols, resets and ordering
- doc/design_review.rst: the review findings and the test or run that covers each
- doc/model_checking.rst: the Murphi models and what they found
- doc/integration.rst: the integration notes for the chip team
- runs/: the table of runs and a record of each run that decided something
