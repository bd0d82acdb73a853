# Quiberon-CRU

Quiberon-CRU is the speculative compressed-memory read unit of one DDR5-6400 channel of a CXL memory expander. It accepts one read per 800 MHz cycle from the CXL.mem transaction layer, predicts where the compressed line lies in DRAM, sends a speculative read to the memory scheduler while the metadata lookup runs, then confirms, cancels or lets that read proceed, and passes the returned line, aligned to byte zero, to the decompressor. It is built in ASAP7 from LVT and RVT cells, without SLVT, with eight SRAM macros.

![Design after detailed routing](runs/route-strap-pair.png)

Detailed routing of the newest layout (`make route THREADS=12` on commit b1e3258, from an empty build folder), before the ECO stage and the fillers, standard cells in grey and clock cells in orange: predictor banks in the north-west, the four metadata ways around the 24 um centre channel that holds the clock root and the root clock gates, with a gap of two rows between each stacked pair, the hold macros on the east edge, and the read table filling the west half. A small soft blockage under an M5 strap pair sits at the north-west corner of the channel's mouth; the 6 routing violations lie at the next strap pair, 5.4 um east of it. Drawn by `make picture` (runs/2026-12-27-strap-pair-blockage.rst).

## Status

The design is not signed off. The RTL of commit 910357f carries four repairs, each with a testbench test that fails on the RTL before it: an owner served by its own refill no longer sends a queued metadata command, `dc_valid`, `sc_cmd_valid` and `sc_vrd_valid` fall with `rst_n` ahead of the first edge of a core reset, part 1's command slot goes only to the data command of a split line whose part 1 is due (design review C-10), and a due part 1 goes ahead of its own entry's metadata command (`part_slot`). The outline is frozen at a die of 270.432 x 169.020 um (core 268.272 x 166.860 um). The netlist starts at 56.2% utilization in it against the target of 53% within one point, a miss listed in `signoff/pending` that the floorplan check reports as open.

The current layout (commit c2126d4, runs/2026-12-25-part-slot-and-wide-channel.rst) widens the centre channel between the metadata ways from 14 to 24 um, because the ways' 2,080 facing pins on M4 left the last layout's routing violations there, and its global-route repair works to a setup margin of 20 ps. From an empty build folder, placement gives -59.4 ps and TNS -17.6 ns at SS, the tree stage -26.4 ps and -3.9 ns with hold +9.6 ps at FF, and global routing after repair +7.8 ps, TNS 0 and hold +9.7 ps at FF without overflow. Detailed routing took 1 hour 57 minutes on twelve threads (43.6 GB) and left 9 violations after iteration 22, none of them in the channel, all within a few um of each other north of the upper west way. Extracted, it gives setup -50.4 ps at SS on 5 endpoints (TNS -0.118 ns, against -4.41 ns on the last layout) and hold -7.6 ps at FF.

The recorded sign-off run of this layout (`make signoff THREADS=12 ECO_ROUNDS=0 SIGNOFF_FLAGS=--record` at commit 8bf0669; runs/signoff.csv) ended in SIGNOFF FAIL: 23 checks passed, among them the rtl, equivalence and structure checks, gate-level simulation, the bench with `part_slot`, coverage and mutants, DRC on its 96 windows, IR drop (1.46%) and power. Setup, hold in both modes, data slew (92 pins at SS), one clock pin at 60.9 ps at TT, one `clk` port register 66.6 ps early, the 9 routing violations and their 1 LVS short are open, as is `rebuilt`, since the committed hand-off views are still those of the last layout (14 um channel, RTL of commit 5b603ca, commit 92078ab).

The ECO stage now routes each round to the route stage's last iteration, and gives a far port register on a launch branch a clock buffer of its own (commit fc1405f). On this routing, `make eco THREADS=12 ECO_ROUNDS=2` gave 8 routing violations after round 1 and 5 after round 2, none left at the channel's north mouth, and round 2 met extracted timing: setup +2.8 ps at SS, hold +1.0 ps at FF. Its database did not reach sign-off: a repair had changed the read table's root clock gate, which the floorplan places FIRM, from ICGx4 to ICGx4DC in place, so it overlapped its enable flop, four of the 5 violations lay on it, and the finish stage stopped on the overlap. Commits 694da81 and 865b735 keep the FIRM cells' masters in the repair, check the repair's placement, and route the nets of violations against an instance's shapes again. Run again on them, round 1 left 14 violations, all at the spot of the route stage's 9, on the M5 strap pair at x 120.2 um north of the upper west way, so the stage kept the routing itself (runs/2026-12-25-part-slot-and-wide-channel.rst).

Sign-off's DRC does not see every gap on M1 to M3. It runs the platform's KLayout deck on 96 of this die's 476 windows, and the deck's spacing rules on those layers leave out gaps at short edges, such as a wire's end beside a longer wire, so it passed the GDS of commit d985d74 with a gap under 18 nm on M1 at (121.240, 145.971) um and one on M3 at (120.233, 145.243) um, both at the spot of the routing violations. `make metal-gaps` measures gaps under 18 nm on M1, M2 and M3 over the whole final GDS, at edges of any length, and stands in for that part of the DRC; `signoff/pending` holds it as a `tool:` row, open while sign-off's DRC cannot see such gaps (runs/2026-12-26-short-gaps-and-funnel.rst).

A soft placement blockage over the whole north funnel of the channel (commit 4dd9b65) missed timing by more at placement and the tree stage, and its detailed routing fell more slowly (336 violations after iteration 12, against 122); it was stopped before its end, so that floorplan has no GDS (runs/2026-12-26-short-gaps-and-funnel.rst). The newest layout (commit 338db76, with the flow of commit b1e3258) narrows the blockage to the strap pair at x 120.2 um and the violations' span beside it. From an empty build folder on ten threads, the thread count of commit c2126d4's run, it gave -130.1 ps (TNS -70.3 ns) at placement and -96.2 ps after the tree stage. The setup repair at global route stopped once on the router (GRT-0183, a heap underflow in its incremental update), so the stage now goes on in a second OpenROAD session from the repaired cells; it ended at -2.4 ps (TNS -3.8 ps), hold +10.0 ps at FF and no overflow. Detailed routing took 1 hour 46 minutes (43.8 GB) and left 6 violations after iteration 22, none under the blocked pair: all lie at the next M5 strap pair, 5.4 um east, at x 125.6 um, where the cells kept out of the blockage packed to 69.8% (runs/2026-12-27-strap-pair-blockage.rst). `make metal-gaps`, run on its whole GDS after `make gds ECO_ROUNDS=0`, found nothing under 18 nm on M1 or M2, so the two gaps of commit d985d74 are gone, and one gap of 15 nm on M3 (two markers) at the new spot, the router's M3 spacing between `_007144_` and `VSS` at (125.63, 149.58) um. Sign-off's routing check (`--only routing,drc`) finds the 6 violations and their 5 shorts; its DRC passed the GDS, although two of the 96 windows that it drew held that gap, so the `tool:` row stands on this retry. Extracted, this routing gives setup -68.6 ps at SS (TNS -1.83 ns) and hold -18.3 ps at FF before any ECO round.

The last layout (14 um channel, runs/2026-12-24-rtl-repairs.rst, runs/2026-12-25-channel-and-eco.rst) left 11 routing violations in the channel and extracted at -48.9 ps on 404 endpoints; an ECO round on it left 5,524 routing violations over the east ways and was not kept.

The flow reached this through changes at several causes (runs/2026-12-23-stacked-gap.rst, runs/2026-12-23-wire-estimate.rst): global-route parasitics scaled by 1.13 to match extraction, ECO steps in OpenROAD sessions of their own, the stacked macros two rows apart, a clock buffer of its own for each SRAM clock pin, slow clock leaves split, balancing chains beside their driver, the tree's non-default rules taken off before global routing, a wire estimate of 1.25 times the platform's figures at placement and the tree stage, earlier clocks for registers that launch many misses, and global routing that gives its critical tenth of nets low-resistance layers. Every repair_design of the tree, global-route and ECO stages frees `scan_en` and `scan_mode`, because the functional case analysis had kept it off the scan enable nets, and the ECO stage moves the standard cells within 1 um of each of the last routing's violations out of the way before routing again.

Each open item stands in `signoff/pending` with its figure.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, placed | 1.25 ns, WNS at least -62 ps before the clock tree | -59.4 ps, TNS -17.6 ns, on wires estimated 1.25 times the platform's figures | runs/2026-12-25-part-slot-and-wide-channel.rst | c2126d4 |
| Core clock at SS, after the tree | 1.25 ns | -26.4 ps, TNS -3.9 ns, after repair on wires estimated 1.25 times the platform's figures | runs/2026-12-25-part-slot-and-wide-channel.rst | c2126d4 |
| Core clock at SS, global route | 1.25 ns | +7.8 ps, TNS 0, after repair to a 20 ps margin, critical nets on low-resistance layers | runs/2026-12-25-part-slot-and-wide-channel.rst | c2126d4 |
| Hold at FF, global route | no violation | +9.7 ps after repair (+14.0 ps at SS) | runs/2026-12-25-part-slot-and-wide-channel.rst | c2126d4 |
| Clock slew at TT | at most 60 ps | 1 clock pin over, 60.9 ps at `read_entry[0]` (open) | runs/2026-12-25-part-slot-and-wide-channel.rst | 8bf0669 (sign-off) |
| `clk` port register skew at SS | within 62.5 ps of the mean | 66.6 ps early at `nt_valid`'s register, 1 of 1,796 (open) | runs/2026-12-25-part-slot-and-wide-channel.rst | 8bf0669 (sign-off) |
| Data slew at SS | at most 320 ps | 92 pins over, worst 384 ps, with no ECO round run (open) | runs/2026-12-25-part-slot-and-wide-channel.rst | 8bf0669 (sign-off) |
| Hold at FF, after the tree | no violation | +9.6 ps after repair (4,412 hold buffers) | runs/2026-12-25-part-slot-and-wide-channel.rst | c2126d4 |
| `clk` insertion at SS, after the tree | under half the period | 363.1 to 489.2 ps routed, spread 126.1 ps (aim 40 ps, open) | runs/2026-12-25-part-slot-and-wide-channel.rst | 8bf0669 (make signoff) |
| Setup at SS, extracted | no violation | -50.4 ps, 5 of 35,841 endpoints, TNS -0.118 ns, with no ECO round run (open) | runs/2026-12-25-part-slot-and-wide-channel.rst | 8bf0669 (sign-off) |
| Setup and hold, extracted, ECO round 2 | no violation | setup +2.8 ps at SS (TNS 0), hold +1.0 ps at FF and +10.7 ps at SS, on a database that the finish stage stopped on (open) | runs/2026-12-25-part-slot-and-wide-channel.rst | fc1405f |
| Hold, extracted, functional | no violation | -7.6 ps at FF, 12 endpoints at scan data inputs of read-table registers (open) | runs/2026-12-25-part-slot-and-wide-channel.rst | 8bf0669 (sign-off) |
| Hold in shift, extracted | no violation | -26.2 ps at SS, `scan_in[12]` to its first flop (open) | runs/2026-12-25-part-slot-and-wide-channel.rst | 8bf0669 (sign-off) |
| Detailed routing | no violation | 9 after iteration 22, north of the upper west way (open) | runs/2026-12-25-part-slot-and-wide-channel.rst | fee4fdd, 8bf0669 (sign-off) |
| Detailed routing, ECO round 2 | no violation | 5, four of them on a root clock gate that a repair had widened in place (open) | runs/2026-12-25-part-slot-and-wide-channel.rst | fc1405f |
| DRC, LVS | limits file | no DRC item fails in 96 of 476 windows; LVS fails on the 1 short of the routing violations (open) | runs/2026-12-25-part-slot-and-wide-channel.rst | 8bf0669 (sign-off) |
| Gaps on M1 to M3, whole GDS | none under 18 nm, at any edge length (kit's rules) | one on M1 and one on M3 at the routing violations, not seen by sign-off's DRC (open, `tool:` row) | runs/2026-12-26-short-gaps-and-funnel.rst | d985d74 |
| Gaps on M1 to M3, whole GDS, newest layout | none under 18 nm, at any edge length (kit's rules) | none on M1 or M2; one of 15 nm on M3 (two markers) at the routing violation at (125.63, 149.58) um, by `make metal-gaps`'s script (open) | runs/2026-12-27-strap-pair-blockage.rst | b1e3258 |
| Detailed routing, newest layout | no violation | 6 after iteration 22, at the M5 strap pair at x 125.6 um (open) | runs/2026-12-27-strap-pair-blockage.rst | b1e3258 |
| IR drop | at most 3% | 1.46% (10.2 mV) on VSS, 1.36% on VDD, static, 83.9 mW | runs/2026-12-25-part-slot-and-wide-channel.rst | 8bf0669 (sign-off) |
| Idle power | at most 15% of full load | 7.69% (3.017 of 39.211 mW at TT, standard cells) | runs/2026-12-25-part-slot-and-wide-channel.rst | 8bf0669 (make signoff) |
| RTL match of the layout netlist | every register | 7 of 7 items of the `rtl` check; 13 of 53,333 points on random cycles | runs/2026-12-25-part-slot-and-wide-channel.rst | 8bf0669 (sign-off) |
| Reads per cycle, workload | at least 0.6 | 0.606 | runs/2026-12-25-part-slot-and-wide-channel.rst | 8bf0669 (sign-off) |
| Request to verdict | at most 8 cycles | 8 | runs/2026-12-25-part-slot-and-wide-channel.rst | 8bf0669 (sign-off) |
| Testbench runs | all pass | 16 of 16 items, twelve runs | runs/2026-12-25-part-slot-and-wide-channel.rst | 8bf0669 (sign-off) |
| Coverage | 90% of lines and branches | 99.2% and 98.7% | runs/2026-12-25-part-slot-and-wide-channel.rst | 8bf0669 (sign-off) |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 17 of 20 | runs/2026-12-25-part-slot-and-wide-channel.rst | 8bf0669 (sign-off) |
| Cells | 100,000, up to 1.5 times synthesized | 106,267 synthesized; 99,616 in the sign-off size check, buffers and ties aside | runs/2026-12-25-part-slot-and-wide-channel.rst | 8bf0669 (sign-off) |
| Outline | frozen, 45,700 to 45,710 um2, 53% starting utilization | 270.432 x 169.020 um (45,708 um2), 56.2% starting utilization (miss, listed) | runs/2026-12-25-part-slot-and-wide-channel.rst | c2126d4 |
| Scan | 16 chains, lockup latch at each clock crossing | 16 chains of 1,060 or 1,061 flops, 2 lockups, stitched again on the tree | runs/2026-12-22-clock-tree.rst | 90ee483 |
| SLVT instances | none | none in the synthesized, scan, final and hand-off netlists (132,280 instances in the final netlist, 666,878 with fill and taps) | runs/2026-12-25-part-slot-and-wide-channel.rst | 8bf0669 (make signoff) |

Closed: the specification, interface and design review documents, both Murphi models, the RTL at full size with its four repairs and their tests, the placed timing target, the testbench with its reference model and the reset release checks, both mutant bars, the SDC of both modes, the hand-off package and its check, the scan shift simulation, and the idle-power, four-state, SLVT and floorplan checks. In the recorded sign-off run of commit 8bf0669, the rtl, equivalence and structure checks, gate-level simulation, the bench, coverage and mutants, DRC on its 96 windows, IR drop, power and the SDC checks pass.

Open: the 6 routing violations of the newest layout at the strap pair at x 125.6 um, the 15 nm M3 gap among them that `make metal-gaps` finds in its GDS, the ECO rounds and a recorded sign-off run. The M1 and M3 gaps under 18 nm on the GDS of commit d985d74 stay open with the routing violations that hold them; sign-off's DRC cannot see such gaps, which `signoff/pending` lists as a `tool:` row with `make metal-gaps` standing in. Until then the recorded figures are those of the routing itself: extracted setup (-50.4 ps, 5 endpoints), hold in both modes, data and clock slew, the port skew of one register, the 9 routing violations and their LVS short, and the clock spread (126.1 ps at SS routed against an aim of about 40). The starting utilization of 56.2% against 53% stays a listed miss. The hand-off views in `handoff/` were written from the final database of the last layout (commit 92078ab), which is not signed off, and must be written again from the signed-off one.

## Use

The test command, which `.ci/run` calls, is `make ci`. It runs `signoff run signoff/cru.toml --only lock,design,bench,coverage,mutants` beside the flow through scan stitching, and then `signoff run --early` on the stitched database, the SLVT and floorplan checks with the scan chains, the scan shift simulation and the four-state simulation, each check with its bad input. CI places in `build/flow_ci` without timing-driven placement or timing repair, since its checks are structural. A whole `.ci/run` in a fresh clone took 18 minutes on commit 834d1ae. `make place` gives the placed timing, in about 35 minutes on six threads and 24 on twelve. `make grt THREADS=10` takes 1 hour 31 to 48 minutes from an empty build folder: synthesis, floorplan and grid 6 minutes, placement 32, scan 1, the tree stage 27 to 54, global routing 19 to 25 (runs/2026-12-23-rebuild-and-route.rst, runs/2026-12-24-rtl-repairs.rst). `make route` then took 1 hour 28 minutes on fourteen threads (45.2 GB) for the last layout 3 hours 17 minutes on twelve (43.5 GB) for the repaired RTL, whose routing converged slowly in one region, 2 hours 8 minutes on twelve (43.6 GB) for the layout of commit c2126d4, and 1 hour 46 minutes in the router on twelve (43.8 GB) for the newest one, and a round of `make eco THREADS=12` took an hour on the last layout and two on this one (its router 1 hour 12 minutes at 43.9 GB, runs/2026-12-25-channel-and-eco.rst), so nothing else of size can run beside them. `ECO_ROUNDS=N` caps the ECO stage's rounds for one run. A full `signoff run` took 54 minutes (runs/2026-12-24-rtl-repairs.rst).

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
| `make metal-gaps`, `metal-gaps-bad` | gaps under 18 nm on M1, M2 and M3 over the whole final GDS, at edges of any length, which sign-off's DRC leaves out (see Status) |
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
