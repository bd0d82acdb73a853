# Quiberon-CRU

Quiberon-CRU is the speculative compressed-memory read unit of one DDR5-6400 channel of a CXL memory expander. It accepts one read per 800 MHz cycle from the CXL.mem transaction layer, predicts where the compressed line lies in DRAM, sends a speculative read to the memory scheduler while the metadata lookup runs, then confirms, cancels or lets that read proceed, and passes the returned line, aligned to byte zero, to the decompressor. It is built in ASAP7 from LVT and RVT cells, without SLVT, with eight SRAM macros.

![Design after detailed routing](runs/route.png)

Detailed routing of the flow of commit c5f4af7 (`make route THREADS=14` at commit 740e89d, from an empty build folder), before the ECO stage and the fillers, standard cells in grey and clock cells in orange: predictor banks in the north-west, the four metadata ways around the centre channel that holds the clock root and the root clock gates, with a gap of two rows between each stacked pair, the hold macros on the east edge, and the read table filling the west half. Drawn by `make picture` (runs/2026-12-23-rebuild-and-route.rst).

## Status

The design is not signed off. The RTL is frozen at commit 0738087, and the outline with it: a die of 270.432 x 169.020 um (core 268.272 x 166.860 um). The first full run with `--record` (`signoff run signoff/cru.toml --record` at commit 49a09cf, on the rebuild below; runs/signoff.csv) ended in SIGNOFF FAIL: 24 checks passed, among them DRC on its 96 windows, IR drop, power, the rtl and equivalence checks, gate-level simulation, the mutants, hold in both modes and the clocks check with its slew; setup (-18.8 ps at SS), data slew (18 pins), the 2 routing violations and the LVS short that one of them makes are open, and the verdict is FAIL rather than OPEN because four pending rows had nothing left under them, which are now removed, and the LVS short had no row.

The flow of commit c5f4af7 has now run from an empty build folder to GDS (runs/2026-12-23-rebuild-and-route.rst): every stage to global routing repeated the figures of its first build to the last digit, in 1 hour 48 minutes on ten threads. Global routing after repair gives setup WNS +0.2 ps, TNS 0 at SS and hold +8.1 ps at FF without overflow. Detailed routing left 1 violation after its 22 iterations (1 hour 28 minutes on fourteen threads, 45.2 GB), a metal spacing on M3 between a signal net and a supply rail; the two-row gap between the stacked macros routed clean. Extracted, the routing gives setup WNS -77.0 ps but TNS only -0.84 ns at SS, and hold -6.3 ps at FF. The ECO stage's first round changed 100 cells and routed 233 nets again, which took setup to -18.8 ps (TNS -0.45 ns) and hold to +0.7 ps at FF and +5.9 ps at SS, leaving 2 routing violations (the spacing beside the rail and a short on M6). Its second round's repair stopped with RSZ-0074 on the global route of the net that round 1 had cloned, so the stage keeps round 1 (commit 1e49e98), and its steps now resume from the last one finished when a session stops.

The flow reached this through changes at several causes (runs/2026-12-23-stacked-gap.rst, runs/2026-12-23-wire-estimate.rst): global-route parasitics scaled by 1.13 to match extraction, ECO steps in OpenROAD sessions of their own, the stacked macros two rows apart, a clock buffer of its own for each SRAM clock pin, slow clock leaves split, balancing chains beside their driver, the tree's non-default rules taken off before global routing, a wire estimate of 1.25 times the platform's figures at placement and the tree stage, earlier clocks for registers that launch many misses, and global routing that gives its critical tenth of nets low-resistance layers. The older routing of commit 3ed9818 (runs/2026-12-23-routing-and-eco.rst) had come out at -156.8 ps and -69.8 ns extracted, with 4 routing violations at abutted macros; its scratch sign-off is the source of the figures below that name that commit.

Each open item stands in `signoff/pending` with its figure.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, placed | 1.25 ns, WNS at least -62 ps before the clock tree | -68.1 ps, TNS -37.8 ns, on wires estimated 1.25 times the platform's figures (open) | runs/2026-12-23-wire-estimate.rst | c705a9c |
| Core clock at SS, after the tree | 1.25 ns | -83.9 ps, TNS -36.8 ns, after repair on wires estimated 1.25 times the platform's figures | runs/2026-12-23-wire-estimate.rst | c705a9c |
| Core clock at SS, global route | 1.25 ns | +0.2 ps, TNS 0, after repair, critical nets on low-resistance layers | runs/2026-12-23-wire-estimate.rst | c5f4af7 |
| Hold at FF, global route | no violation | +8.1 ps after repair (+15.3 ps at SS) | runs/2026-12-23-wire-estimate.rst | c5f4af7 |
| Clock slew at TT | at most 60 ps | no clock pin over (clocks check) | runs/2026-12-23-rebuild-and-route.rst | 49a09cf (sign-off) |
| Data slew at SS | at most 320 ps | 18 pins over, worst 392 ps at a cloned clock gate's scan enable; 1 at TT and FF (open) | runs/2026-12-23-rebuild-and-route.rst | 49a09cf (sign-off) |
| Hold at FF, after the tree | no violation | +9.0 ps, 4,371 hold buffers | runs/2026-12-23-wire-estimate.rst | c705a9c |
| `clk` insertion at SS, after the tree | under half the period | 431.2 to 521.9 ps, spread 90.7 ps on estimated wires (64.4 ps at FF; aim 40 ps, open) | runs/2026-12-23-wire-estimate.rst | c705a9c |
| Setup at SS, extracted | no violation | -18.8 ps, 76 of 35,843 endpoints, TNS -0.45 ns, after ECO round 1 (open) | runs/2026-12-23-rebuild-and-route.rst | 49a09cf (sign-off) |
| Hold, extracted, functional | no violation | +0.66 ps worst over the corners, after ECO round 1 | runs/2026-12-23-rebuild-and-route.rst | 49a09cf (sign-off) |
| Hold in shift, extracted | no violation | none fails | runs/2026-12-23-rebuild-and-route.rst | 49a09cf (sign-off) |
| Detailed routing | no violation | 1 after iteration 22; 2 after ECO round 1, a spacing beside a VSS rail and a short on M6 (open) | runs/2026-12-23-rebuild-and-route.rst | 740e89d, 49a09cf (sign-off) |
| DRC, LVS | limits file | no DRC item fails in 96 of 476 windows; LVS fails on the one short on M6 (open) | runs/2026-12-23-rebuild-and-route.rst | 49a09cf (sign-off) |
| IR drop | at most 3% | 1.50% (10.5 mV) on each rail, static, 85.3 mW | runs/2026-12-23-rebuild-and-route.rst | 49a09cf (sign-off) |
| Idle power | at most 15% of full load | 6.27% (2.547 of 40.619 mW at TT, standard cells) | runs/2026-12-23-rebuild-and-route.rst | 42158b1 (package) |
| RTL match of the layout netlist | every register | 7 of 7 items of the `rtl` check; 13 of 53,332 points on random cycles | runs/2026-12-23-rebuild-and-route.rst | 49a09cf (sign-off) |
| Reads per cycle, workload | at least 0.6 | 0.606 | runs/2026-12-21-throughput.rst | 0738087 |
| Request to verdict | at most 8 cycles | 8 | runs/2026-12-20-bench.rst | |
| Testbench runs | all pass | 16 of 16 items | runs/2026-12-21-mutants.rst | ee6801b |
| Coverage | 90% of lines and branches | 99.2% and 98.7% | runs/2026-12-21-mutants.rst | ee6801b |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | runs/2026-12-21-mutants.rst | ee6801b |
| Cells | 100,000, up to 1.5 times synthesized | 106,689 synthesized, 132,735 instances after the tree | runs/2026-12-23-wire-estimate.rst | c705a9c |
| Outline | frozen, 45,700 to 45,710 um2 | 270.432 x 169.020 um, 56.3% starting utilization | runs/2026-12-22-clock-gates.rst | c81807a |
| Scan | 16 chains, lockup latch at each clock crossing | 16 chains of 1,060 or 1,061 flops, 2 lockups, stitched again on the tree | runs/2026-12-22-clock-tree.rst | 90ee483 |
| SLVT instances | none | none in the final netlists (127,842 and 659,953 instances) | runs/2026-12-23-rebuild-and-route.rst | 42158b1 (package) |

Closed: the specification, interface and design review documents, both Murphi models, the RTL at full size, the testbench with its reference model and the reset release checks, both mutant bars, the SDC of both modes, the hand-off package and its check, the scan shift simulation, and the idle-power, four-state, SLVT and floorplan checks. In the recorded sign-off run of commit 49a09cf, DRC on its 96 windows, IR drop, power, hold in both modes, the clocks check with clock slew and port skew, the rtl, equivalence and structure checks, gate-level simulation and the mutants pass; they are closed for that routing.

Open: the ECO stage's later rounds (commit b8257ff lets round 2's repair pass RSZ-0074 and has not run in the stage), extracted setup (-18.8 ps after ECO round 1), data slew (18 pins at SS), the 2 routing violations left after it and the LVS short of one of them, the clock spread (126.3 ps at SS on routed wires against an aim of about 40, though the port registers lie within the clocks check's window), and a departure from the command order of the specification shown by the run `part_order` (`make sim-one TEST=part_order`), which fails in 10 of its 36 rounds on the frozen RTL and stands outside the bench's twelve sign-off runs (doc/design_review.rst, C-10). The hand-off views in `handoff/` were written from the final database of this rebuild (commit 49a09cf) and must be written again from the signed-off one.

## Use

The test command, which `.ci/run` calls, is `make ci`. It runs `signoff run signoff/cru.toml --only lock,design,bench,coverage,mutants` beside the flow through scan stitching, and then `signoff run --early` on the stitched database, the SLVT and floorplan checks with the scan chains, the scan shift simulation and the four-state simulation, each check with its bad input. CI places in `build/flow_ci` without timing-driven placement or timing repair, since its checks are structural. A whole `.ci/run` in a fresh clone took 18 minutes on commit 834d1ae. `make place` gives the placed timing, in about 35 minutes on six threads and 24 on twelve. `make grt THREADS=10` takes 1 hour 48 minutes from an empty build folder on an otherwise idle machine: synthesis, floorplan and grid 5 minutes, placement 28, scan 1, the tree stage 54 and its clock reports 2, global routing 19 (runs/2026-12-23-rebuild-and-route.rst). `make route THREADS=14` then takes 1 hour 28 minutes at a peak of 45.2 GB, and `make eco THREADS=12` about an hour for a round at 42.5 GB, so nothing else of size can run beside them; a full `signoff run` took 42 minutes (runs/2026-12-23-routing-and-eco.rst).

| Target | Does |
|---|---|
| `make sim` | builds the testbench with Verilator and runs every run of `design.json` |
| `make model` | runs both Murphi models (outside CI, needs the Debian package rumur) |
| `make synth`, `floorplan`, `pdn`, `place`, `scan` | the front-end stages, each redone only when its inputs' content changes |
| `make cts`, `grt`, `route`, `eco`, `gds` | the back-end stages to the final database and GDS; `eco` repairs on extracted parasitics in rounds, each step in an OpenROAD session of its own |
| `make signoff` | every stage to GDS, the hand-off package, `signoff run signoff/cru.toml` in full, then the project's own scripts; `ROUTE_END_ITERATION=N` stops detailed routing after iteration N |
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
