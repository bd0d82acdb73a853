# Quiberon-CRU

Quiberon-CRU is the speculative compressed-memory read unit of one DDR5-6400 channel of a CXL memory expander. It accepts one read per 800 MHz cycle from the CXL.mem transaction layer, predicts where the compressed line lies in DRAM, sends a speculative read to the memory scheduler while the metadata lookup runs, then confirms, cancels or lets that read proceed, and passes the returned line, aligned to byte zero, to the decompressor. It is built in ASAP7 from LVT and RVT cells, without SLVT, with eight SRAM macros.

![Design after detailed routing](runs/route.png)

The sign-off pass after detailed routing, before the fillers (frozen RTL, flow of commit 120ee3d), standard cells only: predictor banks in the north-west, the four metadata ways around the centre channel that holds the clock root and the root clock gates, the hold macros on the east edge, and the read table filling the west half.

## Status

The design is not signed off. The RTL is frozen at commit 0738087: later RTL changes need a reason from a report, a review or a failing test. Its netlist has 87,658 cells, and the outline that 1.6:1 and 53% starting utilization give from it is a die of 270.432 x 169.020 um (core 268.272 x 166.860 um).

`make signoff` has run once on the frozen RTL, from a fresh clone of commit 120ee3d with detailed routing cut to its first iteration (`ROUTE_END_ITERATION=0`), so that a routed GDS reached the full sign-off run (runs/2026-12-21-signoff-pass.rst). The GDS carries 51,840 routing violations, and `signoff run` failed on them, on timing, on slew and on the final netlist's match with the RTL (SIGNOFF FAIL: 18 checks passed, 9 failed, mutants open); every miss stands in `signoff/pending` with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed | 1.25 ns, WNS at least -62 ps before the clock tree | -29.4 ps | runs/2026-12-21-signoff-pass.rst |
| Core clock at SS, after the tree | 1.25 ns | +0.03 ps after repair, -97.6 ps at global route (open) | runs/2026-12-21-signoff-pass.rst |
| Setup at sign-off, SS | no violation | -129.7 ps, 1,134 endpoints, -43.5 ns (open) | runs/2026-12-21-signoff-pass.rst |
| Hold at sign-off, FF, functional | no violation | -55.7 ps, 766 endpoints (open) | runs/2026-12-21-signoff-pass.rst |
| Hold at sign-off, shift | no violation | -552 ps at SS, 224 endpoints (open) | runs/2026-12-21-signoff-pass.rst |
| Clock spread, `clk` registers | | 58 ps at SS, 72 ps at FF after the tree | runs/2026-12-21-signoff-pass.rst |
| Global routing | no overflow | 0 | runs/2026-12-21-signoff-pass.rst |
| Detailed routing | no violation | 51,840 after the first iteration (open) | runs/2026-12-21-signoff-pass.rst |
| DRC, LVS | limits file | 18 of 21 DRC items fail in 96 of 476 windows, 2,546 shorts (open) | runs/2026-12-21-signoff-pass.rst |
| IR drop | at most 3% | 1.52% VDD, 1.34% VSS, static | runs/2026-12-21-signoff-pass.rst |
| Reads per cycle, workload | at least 0.6 | 0.606 | runs/2026-12-21-throughput.rst |
| Request to verdict | at most 8 cycles | 8 | runs/2026-12-20-bench.rst |
| Testbench runs | all pass | 16 of 16 items | runs/2026-12-21-signoff-pass.rst |
| Coverage | 90% of lines and branches | 99.2% and 98.7% | runs/2026-12-21-signoff-pass.rst |
| Mutants caught | 26 of 30 and 14 of 20 | 24 of 30 (open) and 17 of 20 | runs/2026-12-21-signoff-pass.rst |
| Cells | about 50,000 | 87,658 at 64 entries, within the limit of 100,000 | runs/2026-12-21-signoff-pass.rst |
| Outline | 1.6:1, 53% starting utilization | 270.4 x 169.0 um, 52.7% | runs/2026-12-21-signoff-pass.rst |
| Return column | about 49 um | 93.9 um | runs/2026-12-21-signoff-pass.rst |
| Scan | 16 chains, lockup latch at each clock crossing | 16 chains of 1,061 flops, 2 lockups; the final netlist shifts every chain | runs/2026-12-21-signoff-pass.rst |
| Idle power | at most 15% of full load | 11.00% at TT, final database with SPEF | runs/2026-12-21-signoff-pass.rst |
| SLVT instances | none | none in the final netlist (`make check-slvt`) | runs/2026-12-21-signoff-pass.rst |

Closed: the specification, interface and design review documents, both Murphi models at the current specification, the RTL of every unit at full size, the testbench with its reference model, the SDC of both modes, the flow from RTL to GDS and timing views, the scan shift simulation, the idle-power and four-state checks, and the SLVT and floorplan checks.

Open: routing (51,840 violations after one iteration, which the DRC, LVS shorts, clock slew and much of the setup miss at sign-off follow), hold after the tree in both modes (in shift, the crossings into the synchronizers, which the shift SDC times as one clock), the slew limit, the scan inputs' port buffers, the match of the final netlist with the RTL (3,836 registers not shown equal; the synthesized netlist passes), the record of sign-off figures in runs/signoff.csv, and the first mutant bar, where the six survivors change no output. The record names the causes found and the flow changes made since the pass (more capacity held back on M2 to M4, antenna repair in the route stage); no full pass has run on them yet. Hold repair after the tree ran past its buffer budget to 17,459 buffers, which crowd the densest tiles, and two caps tried on it did not bind. Each open sign-off item stands in `signoff/pending` with its figure.

The figures in this file come from the sign-off pass of commit 120ee3d on the frozen RTL, except the throughput (runs/2026-12-21-throughput.rst, same RTL) and the request-to-verdict figure (runs/2026-12-20-bench.rst).

## Use

The test command, which `.ci/run` calls, is `make ci`. It runs `signoff run signoff/cru.toml --only lock,design,bench,coverage,mutants` beside the flow through scan stitching, and then `signoff run --early` on the stitched database, the SLVT and floorplan checks with the scan chains, the scan shift simulation and the four-state simulation, each check with its bad input. CI places in `build/flow_ci` without timing-driven placement or timing repair, since its checks are structural. A whole `.ci/run` in a fresh clone took 21 minutes on commit 3d5621c. `make place` gives the placed timing, in about 30 minutes on eight threads.

| Target | Does |
|---|---|
| `make sim` | builds the testbench with Verilator and runs every run of `design.json` |
| `make model` | runs both Murphi models (outside CI, needs the Debian package rumur) |
| `make synth`, `floorplan`, `pdn`, `place`, `scan` | the front-end stages, each redone only when its inputs' content changes |
| `make cts`, `grt`, `route`, `gds` | the back-end stages to the final database and GDS |
| `make signoff` | every stage to GDS, `signoff run signoff/cru.toml` in full, then the project's own scripts; `ROUTE_END_ITERATION=N` stops detailed routing after iteration N |
| `make early`, `check-slvt`, `check-floorplan`, `check-scan-bad`, `check-clock` | the flow's checks |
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
- runs/: the table of runs and a record of each run that decided something
