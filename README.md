# Quiberon-CRU

Quiberon-CRU is the speculative compressed-memory read unit of one DDR5-6400 channel of a CXL memory expander. It accepts one read per 800 MHz cycle from the CXL.mem transaction layer, predicts where the compressed line lies in DRAM, sends a speculative read to the memory scheduler while the metadata lookup runs, then confirms, cancels or lets that read proceed, and passes the returned line, aligned to byte zero, to the decompressor. It is built in ASAP7 from LVT and RVT cells, without SLVT, with eight SRAM macros.

![Design after detailed routing](runs/route.png)

The sign-off pass after detailed routing, before the fillers (frozen RTL, flow of commit 120ee3d), standard cells only: predictor banks in the north-west, the four metadata ways around the centre channel that holds the clock root and the root clock gates, the hold macros on the east edge, and the read table filling the west half.

## Status

The design is not signed off. The RTL is frozen at commit 0738087, and the outline with it: a die of 270.432 x 169.020 um (core 268.272 x 166.860 um). The last full sign-off run is that of the sign-off pass (runs/2026-12-21-signoff-pass.rst, flow of commit 120ee3d), which ended in SIGNOFF FAIL on its unconverged routing. The flow has since been changed at the causes that the pass showed (leaf clock gates, clock trunk, scan chains on the tree, shift constraints, array naming), and the new flow has run through the clock tree. On its own parasitics, global routing of that tree then gave setup WNS -428.5 ps where the placement's estimate gave -0.9 ps: the router detoured around the capacity held back on M2 to M4, and every repair had seen shorter wires. The flow now holds back less, scales its wire estimate by 1.1 up to the tree and repairs on global-route parasitics outside an incremental routing session. Run through global routing (commit 021a1d1, runs/2026-12-22-global-route-timing.rst), it ended at setup WNS -74.4 ps and TNS -23.1 ns at SS and hold -8.3 ps at FF, the same to the last digit when built again from an empty folder (commit ec4d433, runs/2026-12-22-detailed-routing.rst). The repair at global route is now done inside an incremental routing session, so that the nets it does not change keep the routes it timed: a fresh routing of every net after the repair had given back most of its gain. On the same tree, global routing then ends at setup WNS -29.3 ps, TNS -2.7 ns and hold +9.9 ps at FF, with no overflow (trial on the rebuild's tree, runs/2026-12-22-global-route-repair.rst). Setup is still about 9 ps outside the entry condition of detailed routing (about -20 ps), with 82.5 ps of skew between two branches of the tree on its worst path. Cell padding in placement and a second balancing of the tree on global-route parasitics were tried and are not in the flow. Detailed routing of the earlier global route reached 18,351 violations after its third iteration (95 minutes on ten threads, 44 GB) and has not run to its end; detailed routing of the new global route went from 72,465 violations after its first iteration to 4 after its 30th, in 3 hours 25 minutes on ten threads and about 40 GB (runs/2026-12-22-global-route-repair.rst); that run had not ended when the records were written. The ECO stage and sign-off have not run on the new flow. Each open item stands in `signoff/pending` with its figure.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, placed | 1.25 ns, WNS at least -62 ps before the clock tree | -36.9 ps on wires estimated 1.1 times the platform's figures (-0.7 ps at 1.0, commit c81807a) | runs/2026-12-22-global-route-timing.rst | 021a1d1 |
| Core clock at SS, after the tree | 1.25 ns | -37.8 ps after repair, on wires estimated 1.1 times the platform's figures | runs/2026-12-22-global-route-timing.rst | 021a1d1 |
| Core clock at SS, global route | 1.25 ns | -29.3 ps, TNS -2.7 ns, after repair in an incremental routing session (open); -74.4 ps with a fresh routing after the repair (021a1d1, ec4d433) | runs/2026-12-22-global-route-repair.rst | 261a25a (trial on the tree of ecc1801) |
| Hold at FF, global route | no violation | +9.9 ps after repair | runs/2026-12-22-global-route-repair.rst | 261a25a (trial on the tree of ecc1801) |
| Hold at FF, after the tree | no violation | +9.9 ps, 5,162 hold buffers | runs/2026-12-22-global-route-timing.rst | 021a1d1 |
| `clk` insertion at SS, after the tree | under half the period | 449.2 to 518.3 ps, spread 69.1 ps on estimated wires (aim 40 ps, open) | runs/2026-12-22-global-route-timing.rst | 021a1d1 |
| Setup at sign-off, SS | no violation | -129.7 ps, 1,134 endpoints (open) | runs/2026-12-21-signoff-pass.rst | 120ee3d |
| Hold at sign-off, FF, functional | no violation | -55.7 ps, 766 endpoints (open) | runs/2026-12-21-signoff-pass.rst | 120ee3d |
| Hold in shift | no violation | -134.1 ps at SS, within `clk` (open) | runs/2026-12-22-shift-exceptions.rst | b67cf79 |
| Detailed routing | no violation | 4 after the 30th iteration, run not ended (open) | runs/2026-12-22-global-route-repair.rst | 261a25a |
| DRC, LVS | limits file | 18 of 21 DRC items fail in 96 of 476 windows, 2,546 shorts (open) | runs/2026-12-21-signoff-pass.rst | 120ee3d |
| IR drop | at most 3% | 1.52% VDD, 1.34% VSS, static | runs/2026-12-21-signoff-pass.rst | 120ee3d |
| Idle power | at most 15% of full load | 4.22% at placement; 11.00% on the routed pass | runs/2026-12-22-clock-gates.rst | c81807a |
| RTL match of the layout netlist | every register | every point of the stitched placement, 13 on random cycles | runs/2026-12-22-clock-gates.rst | c81807a |
| Reads per cycle, workload | at least 0.6 | 0.606 | runs/2026-12-21-throughput.rst | 0738087 |
| Request to verdict | at most 8 cycles | 8 | runs/2026-12-20-bench.rst | |
| Testbench runs | all pass | 16 of 16 items | runs/2026-12-21-mutants.rst | ee6801b |
| Coverage | 90% of lines and branches | 99.2% and 98.7% | runs/2026-12-21-mutants.rst | ee6801b |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | runs/2026-12-21-mutants.rst | ee6801b |
| Cells | 100,000, up to 1.5 times synthesized | 106,689 synthesized, 130,075 instances after the tree | runs/2026-12-22-global-route-timing.rst | 021a1d1 |
| Outline | frozen, 45,700 to 45,710 um2 | 270.432 x 169.020 um, 56.3% starting utilization | runs/2026-12-22-clock-gates.rst | c81807a |
| Scan | 16 chains, lockup latch at each clock crossing | 16 chains of 1,060 or 1,061 flops, 2 lockups, stitched again on the tree | runs/2026-12-22-clock-tree.rst | 90ee483 |
| SLVT instances | none | none in the final netlist of the pass (`make check-slvt`) | runs/2026-12-21-signoff-pass.rst | 120ee3d |

Closed: the specification, interface and design review documents, both Murphi models, the RTL at full size, the testbench with its reference model and the reset release checks, both mutant bars, the SDC of both modes, the flow from RTL to GDS with its ECO stage, the hand-off package and its check, the scan shift simulation, and the idle-power, four-state, SLVT and floorplan checks.

Open: setup at global route (-29.3 ps), detailed routing and everything that sign-off reads from it (DRC, LVS, extracted timing, clock slew, electrical), the clock spread after the tree (69.1 ps at SS against an aim of about 40), hold in shift within `clk` on the pass's routing, the first run of the ECO stage, the full sign-off run with `--record`, and a departure from the command order of the specification shown by the run `part_order` (`make sim-one TEST=part_order`), which fails in 10 of its 36 rounds on the frozen RTL and stands outside the bench's twelve sign-off runs (doc/design_review.rst, C-10). The hand-off views in `handoff/` were written from the pass's database and must be written again from the signed-off one.

## Use

The test command, which `.ci/run` calls, is `make ci`. It runs `signoff run signoff/cru.toml --only lock,design,bench,coverage,mutants` beside the flow through scan stitching, and then `signoff run --early` on the stitched database, the SLVT and floorplan checks with the scan chains, the scan shift simulation and the four-state simulation, each check with its bad input. CI places in `build/flow_ci` without timing-driven placement or timing repair, since its checks are structural. A whole `.ci/run` in a fresh clone took 18 minutes on commit 834d1ae. `make place` gives the placed timing, in about 35 minutes on six threads and 24 on twelve. `make grt THREADS=12` takes about 90 minutes from an empty build folder, and detailed routing needs about 44 GB of memory.

| Target | Does |
|---|---|
| `make sim` | builds the testbench with Verilator and runs every run of `design.json` |
| `make model` | runs both Murphi models (outside CI, needs the Debian package rumur) |
| `make synth`, `floorplan`, `pdn`, `place`, `scan` | the front-end stages, each redone only when its inputs' content changes |
| `make cts`, `grt`, `route`, `eco`, `gds` | the back-end stages to the final database and GDS; `eco` repairs on extracted parasitics in rounds |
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
