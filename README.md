# Quiberon-CRU

Quiberon-CRU is the speculative compressed-memory read unit of one DDR5-6400 channel of a CXL memory expander. It accepts one read per 800 MHz cycle from the CXL.mem transaction layer, predicts where the compressed line lies in DRAM, sends a speculative read to the memory scheduler while the metadata lookup runs, then confirms, cancels or lets that read proceed, and passes the returned line, aligned to byte zero, to the decompressor. It is built in ASAP7 from LVT and RVT cells, without SLVT, with eight SRAM macros.

![Design after global routing](runs/grt.png)

The full pass after global routing (frozen RTL, flow of commit 3f4417c), standard cells only: predictor banks in the north-west, the four metadata ways around the centre channel that holds the clock root and the root clock gates, the hold buffer flush with the east edge, and the read table filling the west half.

## Status

The design is not signed off. The RTL is frozen at commit 0738087: later RTL changes need a reason from a report, a review or a failing test. Its netlist has 87,658 cells, and the outline that 1.6:1 and 53% starting utilization give from it is a die of 270.432 x 169.020 um (core 268.272 x 166.860 um).

A full pass on the frozen RTL has been through placement, scan stitching, the clock tree and global routing (runs/2026-12-21-full-pass.rst). Detailed routing left 45,784 violations after its first iteration (74 to 98 minutes) and was stopped twice in the second, which could not end within the session. No routed database, GDS or full sign-off run exists for the frozen RTL yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed | 1.25 ns, WNS at least -62 ps before the clock tree | +1.4 ps, -15.2 ps once the chains are stitched | runs/2026-12-21-full-pass.rst |
| Core clock at SS, after the tree | 1.25 ns | -75.8 ps after repair, -135.6 ps and TNS -25.3 ns at global route (open) | runs/2026-12-21-full-pass.rst |
| Hold at FF, after the tree | no violation | -134 ps after 6,303 hold buffers, -122.6 ps at global route (open) | runs/2026-12-21-full-pass.rst |
| Global routing | no overflow | 0 | runs/2026-12-21-full-pass.rst |
| Detailed routing | no violation | 45,784 after the first iteration (open) | runs/2026-12-21-full-pass.rst |
| Reads per cycle, workload | at least 0.6 | 0.606 | runs/2026-12-21-throughput.rst |
| Request to verdict | at most 8 cycles | 8 | runs/2026-12-20-bench.rst |
| Testbench runs | all pass | 12 of 12 | runs/2026-12-21-mutants.rst |
| Coverage | 90% of lines and branches | 99.2% and 98.7% | runs/2026-12-21-mutants.rst |
| Mutants caught | 26 of 30 and 14 of 20 | 24 of 30 (open) and 17 of 20 | runs/2026-12-21-mutants.rst |
| Cells | about 50,000 | 87,658 at 64 entries | runs/2026-12-21-full-pass.rst |
| Outline | 1.6:1, 53% starting utilization | 270.4 x 169.0 um, 52.7% | runs/2026-12-21-full-pass.rst |
| Return column | about 49 um | 93.9 um | runs/2026-12-21-full-pass.rst |
| Scan | 16 chains, lockup latch at each clock crossing | 16 chains of 1,061 flops, 2 lockups; the shift simulation passes in CI on commit 3d5621c | runs/2026-12-21-full-pass.rst |
| Idle power | at most 15% of full load | 4.44% at TT, placed, estimated wires (RTL of d965197) | runs/2026-12-21-power.rst |
| SLVT instances | none | none (`make check-slvt`) | runs/2026-12-21-placement.rst |
| Setup and hold at sign-off, IR drop, DRC, LVS | limits file | not run | |

Closed: the specification, interface and design review documents, both Murphi models at the current specification, the RTL of every unit at full size, the testbench with its reference model, the SDC of both modes, the flow through global routing, the scan shift simulation, the idle-power and four-state checks, and the SLVT and floorplan checks.

Open: timing after the clock tree, where the leaf clock gates' enables miss, hold after the tree, detailed routing, the GDS and the full sign-off run, and the first mutant bar, where the six survivors change no output. Trials on the frozen RTL (runs/2026-12-21-clock-tree.rst) led to the flow of commit 3d5621c: placement splits the leaf gates and times their enables 150 ps early, and the clock-tree stage balances the gated branches, which took the tree as built from -352 ps and -143 ns to -204 ps and -83 ns, and whose setup repair after the tree reached -24 ps where the full pass's stopped at -71 ps. The scan chains now follow the clock nets, which cut the FF hold misses on scan inputs from 5,674 to 596. No full pass has run on that flow yet. Each open sign-off item stands in `signoff/pending` with its figure.

The figures in this file come from the full pass on the frozen RTL with the flow of commit 3f4417c, except the throughput (runs/2026-12-21-throughput.rst, same RTL), the testbench, coverage and mutant figures (commit f751b00), the CI figures (commit 3d5621c) and idle power (RTL of d965197, commit 7d9a47d).

## Use

The test command, which `.ci/run` calls, is `make ci`. It runs `signoff run signoff/cru.toml --only lock,design,bench,coverage,mutants` beside the flow through scan stitching, and then `signoff run --early` on the stitched database, the SLVT and floorplan checks with the scan chains, the scan shift simulation and the four-state simulation, each check with its bad input. CI places in `build/flow_ci` without timing-driven placement or timing repair, since its checks are structural. A whole `.ci/run` in a fresh clone took 21 minutes on commit 3d5621c. `make place` gives the placed timing, in about 30 minutes on eight threads.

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
