# Quiberon-CRU

Quiberon-CRU is the speculative compressed-memory read unit of one DDR5-6400 channel of a CXL memory expander. It accepts one read per 800 MHz cycle from the CXL.mem transaction layer, predicts where the compressed line lies in DRAM, sends a speculative read to the memory scheduler while the metadata lookup runs, then confirms, cancels or lets that read proceed, and passes the returned line, aligned to byte zero, to the decompressor. It is built in ASAP7 from LVT and RVT cells, without SLVT, with eight SRAM macros.

![Placed design](runs/place.png)

The placed and stitched block (RTL of commit d965197, `make scan` of commit 36b1ecb): predictor banks in the north-west, the four metadata ways around the centre channel that holds the clock root and the root clock gates, and the hold buffer flush with the east edge.

## Status

The design is not signed off. The full RTL, testbench, models, constraints for both modes and the flow through scan stitching are in place, and a first pass has taken the stitched placement through the clock tree and global routing. Detailed routing, GDS and a full sign-off run have not been done, and the RTL is not frozen. The first pass used the RTL of commit d965197, from before the throughput changes, which have only been placed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed | 1.25 ns, WNS at least -62 ps before the clock tree | +3.7 ps, -7.0 ps once the chains are stitched; +2.2 ps with the throughput changes | runs/2026-12-21-scan.rst, runs/2026-12-21-throughput.rst |
| Core clock at SS, after the tree | 1.25 ns | -437 ps, TNS -166 ns at global route, no repair (open) | runs/2026-12-21-first-pass.rst |
| Hold at FF, after the tree | no violation | -127 ps at global route, no repair (open) | runs/2026-12-21-first-pass.rst |
| Global routing | no overflow | 0 | runs/2026-12-21-first-pass.rst |
| Reads per cycle, workload | at least 0.6 | 0.606 (0.580 on commit d965197) | runs/2026-12-21-throughput.rst |
| Request to verdict | at most 8 cycles | 8 | runs/2026-12-20-bench.rst |
| Testbench runs | all pass | 12 of 12 | runs/2026-12-21-mutants.rst |
| Coverage | 90% of lines and branches | 99.4% and 98.9% | runs/2026-12-21-mutants.rst |
| Mutants caught | 26 of 30 and 14 of 20 | 20 of 30 (open) and 17 of 20 | runs/2026-12-21-mutants.rst |
| Cells | about 50,000 | 87,891 at 64 entries (84,154 on commit d965197) | runs/2026-12-21-throughput.rst |
| Outline | 1.6:1, 53% starting utilization | 267.8 x 167.4 um, 52.9% | runs/2026-12-21-placement.rst |
| Return column | about 49 um | 92.6 um | runs/2026-12-21-placement.rst |
| Scan | 16 chains, lockup latch at each clock crossing | 16 chains of 1,049 to 1,050 flops, 2 lockups, shift simulation passes | runs/2026-12-21-scan.rst |
| Idle power | at most 15% of full load | 4.44% at TT, placed, estimated wires | runs/2026-12-21-power.rst |
| SLVT instances | none | none (`make check-slvt`) | runs/2026-12-21-placement.rst |
| Setup and hold at sign-off, IR drop, DRC, LVS | limits file | not run | |

Closed: the specification, interface and design review documents, both Murphi models at the current specification, the RTL of every unit at full size, the testbench with its reference model, the SDC of both modes, the flow through scan stitching with placed timing met, the scan shift simulation, the idle-power and four-state checks, and the SLVT and floorplan checks.

Open: timing after the clock tree, where the free-running registers are balanced to the deepest gated branch and the leaf clock gates' enables lose up to 450 ps (runs/2026-12-21-clock-tree.rst), hold repair, detailed routing, which needs more than two hours on eight threads, GDS and the full sign-off run, and six mutants of the first bar, five of them new since the throughput changes. The RTL is not frozen, because the clock-gate enables call for RTL changes. Each open sign-off item stands in `signoff/pending` with its figure.

The figures in this file come from the RTL of commit d965197 placed with the flow of commit 36b1ecb, except the throughput and cell count of the throughput changes (runs/2026-12-21-throughput.rst), the testbench and coverage figures (commit e7d6af3), the mutant figures (CI on commit 0738087) and the clock tree and global routing (stage scripts of commit 911cf38, cut short as runs/2026-12-21-first-pass.rst says).

## Use

The test command, which `.ci/run` calls, is `make ci`. It runs `signoff run signoff/cru.toml --only lock,design,bench,coverage,mutants` beside the flow through scan stitching, and then `signoff run --early` on the stitched database, the SLVT and floorplan checks with the scan chains, the scan shift simulation and the four-state simulation, each check with its bad input. CI places in `build/flow_ci` without timing-driven placement or timing repair, since its checks are structural. A whole `.ci/run` in a fresh clone took 21 minutes on commit 0738087. `make place` gives the placed timing, in about 30 minutes on eight threads.

| Target | Does |
|---|---|
| `make sim` | builds the testbench with Verilator and runs every run of `design.json` |
| `make model` | runs both Murphi models (outside CI, needs the Debian package rumur) |
| `make synth`, `floorplan`, `pdn`, `place`, `scan` | the front-end stages, each redone only when its inputs' content changes |
| `make cts`, `grt`, `route`, `gds` | the back-end stages to the final database and GDS |
| `make signoff` | every stage to GDS, `signoff run signoff/cru.toml` in full, then the project's own scripts |
| `make early`, `check-slvt`, `check-floorplan`, `check-scan-bad`, `check-clock` | the flow's checks |
| `make scan-shift`, `scan-shift-bad` | shifts a pattern through every scan chain of the netlist |
| `make idle-power`, `idle-power-bad` | the ratio of idle to full-load standard-cell power |
| `make four-state`, `four-state-bad` | the four-state simulation of the synthesized netlist in Icarus |

Tools that the project needs: `signoff` (the sign-off command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, `jq` and `bc`, and rumur for `make model`. Build outputs go to `build/`.

## Documents

- doc/specification.rst: the specification, with pipeline, units, clocking and sizes
- doc/interface.rst: ports, registers, protocols, resets and ordering
- doc/design_review.rst: the review findings and the test or run that covers each
- doc/model_checking.rst: the Murphi models and what they found
- runs/: the table of runs and a record of each run that decided something
