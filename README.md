# Quiberon-CRU

Quiberon-CRU is the speculative compressed-memory read unit of one DDR5-6400 channel of a CXL memory expander. It accepts one read per 800 MHz cycle from the CXL.mem transaction layer, predicts where the compressed line lies in DRAM, sends a speculative read to the memory scheduler while the metadata lookup runs, then confirms, cancels or lets that read proceed, and passes the returned line, aligned to byte zero, to the decompressor. It is built in ASAP7 from LVT and RVT cells, without SLVT, with eight SRAM macros.

![Placed design](runs/place.png)

The placed block (RTL of commit d965197, `make place`): predictor banks in the north-west, the four metadata ways around the centre channel that holds the clock root and the root clock gates, and the hold buffer flush with the east edge.

## Status

The design is not signed off. This is a trial netlist: the full RTL and testbench, constraints for both modes and the flow through placement. Clock tree, routing, GDS and a full sign-off run have not been done yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed | 1.25 ns, WNS at least -62 ps before the clock tree | -0.4 ps, TNS -0.4 ps | runs/2026-12-21-placement.rst |
| Reads per cycle, workload | at least 0.6 | 0.580 (open) | runs/2026-12-20-bench.rst |
| Request to verdict | at most 8 cycles | 8 | runs/2026-12-20-bench.rst |
| Testbench runs | all pass | 12 of 12 | runs/2026-12-20-bench.rst |
| Coverage | 90% of lines and branches | 99.46% and 98.95% | runs/2026-12-20-bench.rst |
| Mutants caught | 26 of 30 and 14 of 20 | not run: the runs stop on the Yosys netlist (open) | runs/2026-12-20-bench.rst |
| Cells | about 50,000 | 84,154 at 64 entries (81,982 and 75,276 at 64 and 53 before the timing changes) | runs/2026-12-21-placement.rst |
| Outline | 1.6:1, 53% starting utilization | 267.8 x 167.4 um, 52.9% | runs/2026-12-21-placement.rst |
| SLVT instances | none | none (`make check-slvt`) | runs/2026-12-20-placement.rst |
| Return column | about 49 um | 92.6 um | runs/2026-12-20-placement.rst |
| Hold at FF, IR drop, idle power, routing, DRC, LVS | limits file | not run yet | |

Closed: the specification, interface and design review documents, the Murphi models of the messages and of the pipeline, the RTL of every unit at full size, the testbench with its reference model, the SDC of both modes, the flow through placement with placed timing at SS met to within 0.4 ps, and the SLVT and floorplan checks.

Open: the workload's throughput (0.580 against 0.6), the mutation check, which stops on the Yosys netlist of the RTL before it draws a mutant, scan stitching, clock tree, routing and everything after it. Each open sign-off item stands in `signoff/pending` with its figure. The figures in this file come from the RTL of commit d965197, except the cell counts at 53 entries (94f4105) and coverage (5b1af5a).

## Use

The test command, which `.ci/run` calls, is `make ci`. It runs `signoff run signoff/cru.toml --only lock,design,bench,coverage,mutants` beside the flow through placement, and then `signoff run --early` on the placed database, the SLVT check and the floorplan check. CI places in `build/flow_ci` without timing-driven placement or timing repair, since its checks are structural. `make place` gives the placed timing, in about 30 minutes on eight threads.

| Target | Does |
|---|---|
| `make sim` | builds the testbench with Verilator and runs every run of `design.json` |
| `make model` | runs both Murphi models (outside CI, needs the Debian package rumur) |
| `make synth`, `floorplan`, `pdn`, `place` | the flow stages, each redone only when its inputs' content changes |
| `make early`, `check-slvt`, `check-floorplan` | the flow's checks |

Tools that the project needs: `signoff` (the sign-off command), OpenROAD, Yosys with `read_slang`, Verilator, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, `jq` and `bc`, and rumur for `make model`. Build outputs go to `build/`.

## Documents

- doc/specification.rst: the specification, with pipeline, units, clocking and sizes
- doc/interface.rst: ports, registers, protocols, resets and ordering
- doc/design_review.rst: the review findings and the test or run that covers each
- doc/model_checking.rst: the Murphi models and what they found
- runs/: the table of runs and a record of each run that decided something
