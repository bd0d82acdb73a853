Quiberon-CRU integration
========================

Quiberon-CRU is placed in the chip as one hardened block, ``cru``, of 270.432 x 169.020 um in ASAP7, with its eight SRAM macros inside. It has two clocks (``clk`` at 800 MHz and ``reg_clk`` at 100 MHz, asynchronous to each other), two active-low resets, 1,319 signal pins on the north, south and west edges, and the supplies ``VDD`` and ``VSS`` as straps on M9. Signals inside the block use M1 to M7. The behaviour at the ports is specified in the interface document (Quiberon-CRU interface), and the pipeline, clocking and sizes in the specification (Quiberon-CRU specification).

The block is not signed off. The open items at the end come from the current layout, which no package has been written from yet. The views were written from the final database of the repaired RTL (commit 5b603ca), built from an empty build folder, whose detailed routing left 11 violations and whose ECO stage ran only its extraction, with setup at -48.9 ps at SS. They will be written again from the signed-off database. Every figure below names the run that produced it, in the Run column of its table or beside it, so that a later run changes only those entries. The runs are these:

=========== ============================================================================ ============================
Run         Description                                                                   Commits
=========== ============================================================================ ============================
build       the repaired RTL from an empty build folder to GDS: global routing, detailed flow 9af494e to 92078ab,
            routing, the ECO stage's extraction without a repair round and the finish    RTL 5b603ca
            (RTL repairs in a new layout, run record of 2026-12-24)
package     ``make handoff`` and ``make handoff-commit``, with the package's check, on    92078ab
            the final database of the build
sign-off    ``signoff run signoff/cru.toml --record`` in full on the build                 92078ab
current     the current layout, with the part 1 repair and a 24 um channel between the   flow c2126d4, RTL 910357f,
            metadata ways, from an empty build folder to GDS, the ECO stage's extraction run at 8bf0669
            without a repair round, and ``signoff run --record`` in full (Part 1 ahead
            of its own metadata command, and a wider channel between the ways, run
            record of 2026-12-25); only the open items below come from it
pass        sign-off pass on the frozen RTL, which ran the flow to GDS with detailed      flow 120ee3d, RTL 0738087
            routing stopped after its first iteration, then ``signoff run`` in full
            and the project's scripts (Sign-off pass on the frozen RTL, run record
            of 2026-12-21); only the scan shift simulation below comes from it
=========== ============================================================================ ============================


Hand-off package
----------------

``make handoff`` builds the package in ``build/flow/handoff`` from the final database (``8_final.odb``), its SPEF and its GDS. Each part is rebuilt only when the content of its inputs changes, and no stage of the flow is run by it. ``make handoff-check`` reads the package back and fails on any missing file, unreadable section or disagreement between views. ``make handoff-commit`` runs both and copies the text views into the ``handoff`` folder of the repository.

=============================== =========================================================================== =========
File                            Contents                                                                    Committed
=============================== =========================================================================== =========
``cru.gds``                     layout with fill cells, streamed with the platform's layer map, with empty   no
                                cells for the SRAMs
``cru.lef``                     abstract: outline, pins on their layers, supply pins on M9, obstructions     yes
                                on every layer
``cru_SS.lib``                  timing model of the functional mode at SS                                   yes
``cru_TT.lib``                  timing model of the functional mode at TT                                   yes
``cru_FF.lib``                  timing model of the functional mode at FF                                   yes
``cru.v``                       netlist without fill and tap cells and without supplies                     no
``cru_physical.v``              netlist with every cell, fill and taps included, and the supply pins        no
``cru.spef``                    parasitics extracted from the final routing                                 no
``cru_func.sdc``                constraints of the functional mode as delivered                             yes
``cru_shift.sdc``               constraints of scan shift as delivered                                      yes
``cells/*.txt``                 standard cells of the kit without SLVT, one list per library, and the kit   yes
                                files they come from
``reports/check_slvt.txt``      SLVT check of both netlists                                                 no
``reports/idle_power.txt``      idle and full-load power and their ratio                                    no
``reports/clock_*.txt``         clock insertion and skew at SS, TT and FF                                   no
``MANIFEST``                    size and sha256 of every file, the commit, and the sha256 of the database   no
=============================== =========================================================================== =========

The GDS contains the fakeram macros as empty cells, because the platform ships no layout for them. The chip's stream must replace them with the macros' own layout.

``make handoff-check`` compares the outline and every pin shape of the LEF with the pin shapes and labels of the GDS, loads the three models in OpenSTA against the ports of ``cru.v``, runs the SLVT check on both netlists and checks the manifest, the SPEF, the constraints, the cell lists and the reports. ``make handoff-check-bad`` runs it on a copy of the package with one pin of the LEF moved by 1 um and passes only when that copy fails.

=================================================== ============================== ========
Check of the package                                Result                         Run
=================================================== ============================== ========
outline, LEF against GDS                            270.432 x 169.02 um in both    package
pin shapes and labels, LEF against GDS              1,319 signal pins and 26       package
                                                    supply straps, 1,345 shapes
                                                    equal
models against the ports of ``cru.v``               1,319 ports at every corner    package
SLVT instances in ``cru.v`` (127,842 instances)     none                           package
SLVT instances in ``cru_physical.v`` (659,953)      none                           package
cell lists                                          404 cells in 10 libraries,     package
                                                    none SLVT
=================================================== ============================== ========

Outline and pins
----------------

The outline is a rectangle of 270.432 x 169.020 um with its origin at the lower left corner. The core is inset by 1.08 um on every side. Every signal pin is a rectangle of 0.024 x 0.2 um on the die edge, on M5 along the north and south edges and on M4 along the west edge. The east edge has no pins. Within each group the bits run in ascending order, west to east on the north and south edges and south to north on the west edge, and the groups follow each other in the order of the table. Positions are the pin centres along the edge.

======== ===== ================= ====== ================== ==============
Edge     Layer Group             Pins   From, um           To, um
======== ===== ================= ====== ================== ==============
north    M5    ``rq_addr``       33     6.636              84.684
north    M5    ``rq_ready``      1      87.132
north    M5    ``rq_tag``        16     89.580             126.156
north    M5    ``rq_valid``      1      128.604
north    M5    ``dc_data``       512    140.748            259.788
north    M5    ``dc_poison``     1      260.028
north    M5    ``dc_ready``      1      260.268
north    M5    ``dc_size``       3      260.460            260.940
north    M5    ``dc_tag``        16     261.180            264.684
north    M5    ``dc_valid``      1      264.924
south    M5    ``sc_cmd_addr``   32     6.492              72.348
south    M5    ``sc_cmd_beats``  1      74.460
south    M5    ``sc_cmd_id``     8      76.572             91.452
south    M5    ``sc_cmd_kind``   2      93.612             95.724
south    M5    ``sc_cmd_valid``  1      97.836
south    M5    ``sc_credit``     1      99.948
south    M5    ``sc_vrd_id``     8      102.108            116.940
south    M5    ``sc_vrd_kind``   2      119.100            121.212
south    M5    ``sc_vrd_valid``  1      123.324
south    M5    ``rst_n``         1      129.804
south    M5    ``clk``           1      135.228
south    M5    ``rr_beat``       1      146.124
south    M5    ``rr_data``       512    146.364            262.620
south    M5    ``rr_id``         8      262.860            264.444
south    M5    ``rr_poison``     1      264.684
south    M5    ``rr_valid``      1      264.924
west     M4    ``scan_en``       1      3.660
west     M4    ``scan_in``       16     4.284              13.212
west     M4    ``scan_mode``     1      13.836
west     M4    ``scan_out``      16     14.412             23.388
west     M4    ``rg_ack``        1      27.372
west     M4    ``rg_addr``       8      28.092             33.036
west     M4    ``rg_rdata``      32     33.708             55.500
west     M4    ``rg_req``        1      56.172
west     M4    ``rg_wdata``      32     56.892             78.684
west     M4    ``rg_write``      1      79.356
west     M4    ``reg_clk``       1      80.076
west     M4    ``reg_rst_n``     1      80.796
west     M4    ``wn_addr``       33     88.812             148.044
west     M4    ``wn_kind``       2      149.916            151.740
west     M4    ``wn_slot``       6      153.612            162.876
west     M4    ``wn_valid``      1      164.700
======== ===== ================= ====== ================== ==============

The table was read from ``cru.lef`` of the package, written from the database of the build; the pins have not moved since the pass. ``rg_addr`` holds bits 2 to 9. The north edge carries 585 pins, the south edge 581 and the west edge 153.

The abstract obstructs M1 to M9 from the west edge to x = 269.352 um over the full height, which covers the core and the pins. Only the core margin of 1.08 um along the east edge is left free. Chip wiring therefore does not cross the block, and the chip's power grid joins it on its M9 pins only.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9 only, each made of 13 straps that run north to south from y = 1.071 um to y = 167.949 um. Each strap is 1.6 um wide, and the straps of one net repeat every 21.6 um. The straps of ``VSS`` start at x = 2.28 um and those of ``VDD`` at x = 5.88 um (left edges). M8 and M9 carry only the block's power grid.

The chip must feed every strap of both nets along its length, since the block's own drop was computed with every M9 strap held at the supply (see IR drop). The SRAM macros are supplied from the block's grid and need no connection of their own.

IR drop
-------

The limit is 3% of the supply per rail, shared between the block and the chip, whose drops add. The block's static drop was measured by the sign-off command with the 13 M9 straps of each net as ideal sources, at the full-load power of the workload at TT. Whatever the block leaves of the limit is the chip grid's share, measured from the bumps to the block's M9 pins.

====== ============= ============= ================ ==================== ========
Rail   Block drop    Limit         Left for chip    Total power          Run
====== ============= ============= ================ ==================== ========
VDD    1.45%         3% (21 mV)    1.55% (10.9 mV)  83.4 mW at 0.7 V     sign-off
       (10.1 mV)
VSS    1.55%         3% (21 mV)    1.45% (10.2 mV)  83.4 mW at 0.7 V     sign-off
       (10.8 mV)
====== ============= ============= ================ ==================== ========

The drop is an estimate, because the SRAMs are taken at 4 mW each, the figure that the specification assumes for them, and their Liberty is a typical view only. 

Power
-----

Full-load power is that of the testbench's workload run (``test=workload``), the sustained traffic that gives the throughput figure. Idle is a window of 32 cycles of the idle run (``test=idle``) in which the unit has been quiet for 16 cycles, with all five root clock gates closed, the clocks running and no request, notice, return, credit or register access. Both are measured at TT with the extracted parasitics of the final routing. The idle check (``make idle-power``) counts the standard cells alone and sets the macros apart. The sign-off command counts everything, with 4 mW for each SRAM.

================================== ============= ============ ========== ================== ========
Measure                            Full load     Idle         Ratio      Corner, workload   Run
================================== ============= ============ ========== ================== ========
standard cells, idle check         38.891 mW     2.557 mW     6.57%      TT, workload and   package
                                                                         idle runs
of it clock                        15.152 mW     1.840 mW                TT                 package
SRAMs, idle check                  17.299 mW     1.031 mW                TT                 package
whole block, sign-off command      83.4 mW                               TT, workload       sign-off
================================== ============= ============ ========== ================== ========

The specification's limit on the ratio of idle to full-load standard-cell power is 15%. Most of the idle power is clock power, and which parts of the tree carry it has not been broken down.

Clocks
------

``clk`` enters at the centre of the south edge and ``reg_clk`` on the west edge. Each drives its own tree inside the block. Five clock gates near the root of ``clk`` close the gated branches when the unit is idle, and the port registers sit on the free-running branch. The two clocks are asynchronous, and every crossing between them inside the block goes through two-flop synchronizers (Quiberon-CRU specification, Register port).

A timer or clock tree builder that reads the models takes the block's insertion delay from their clock-tree paths. The sign-off command measures the mean arrival at the registers, from which every port budget counts, and how far the port registers lie from that mean:

======== ====== ============ ============ ============== ============== ========
Clock    Corner Model min    Model max    Mean arrival,  Port register  Run
                path, ps     path, ps     ps             skew, ps
======== ====== ============ ============ ============== ============== ========
``clk``  SS     307.5        469.7        425.7          55.5           package,
                                                                        sign-off
``clk``  TT     230.4        354.7        313.1          40.6           package,
                                                                        sign-off
``clk``  FF     185.2        288.5        250.5          32.3           package,
                                                                        sign-off
reg_clk  SS     104.2        125.1        144.7          8.2            package,
                                                                        sign-off
reg_clk  TT     79.5         94.2         104.6          5.7            package,
                                                                        sign-off
reg_clk  FF     65.4         76.7         82.5           4.4            package,
                                                                        sign-off
======== ====== ============ ============ ============== ============== ========

The project's clock report gives the late arrival of the rising edge at every register clock pin, from which the insertion delay and its spread follow, and OpenSTA's skew between launch and capture of the timed paths. These figures were taken with the final SPEF read in place of the report's own extraction, as the final stage now does (``CLOCK_SPEF``):

======== ====== ========== ========== ========== ========== ========== ========== ============ ========
Clock    Corner Insertion  Insertion  Insertion  Spread, ps Setup      Hold       SRAM clock   Run
                min, ps    max, ps    mean, ps              skew, ps   skew, ps   pins, ps
======== ====== ========== ========== ========== ========== ========== ========== ============ ========
``clk``  SS     373.2      536.1      453.7      162.9      440.1      327.1      420 to 497   build
``clk``  TT     270.2      395.4      333.5      125.2      340.5      245.4      311 to 360   build
``clk``  FF     212.5      316.8      266.6      104.4      284.6      199.2      247 to 285   build
reg_clk  SS     145.4      164.0      154.6      18.6       110.5      -52.5                   build
reg_clk  TT     105.3      118.2      111.7      12.9       91.7       -39.4                   build
reg_clk  FF     83.0       92.9       87.9       9.9        81.0       -31.8                   build
======== ====== ========== ========== ========== ========== ========== ========== ============ ========

The final stage's clock reports, which the package copies, read the final SPEF. In the pass, with the report's own extraction in place of the SPEF, the report had read ``clk`` about 200 ps lower than with it, below both the models and the sign-off command.

Resets
------

Both resets are asserted asynchronously and released through synchronizers inside the block, ``rst_n`` through six flops on ``clk`` and ``reg_rst_n`` through two flops on ``reg_clk``. A release therefore takes effect only at edges of the reset's own clock, and the chip needs no reset synchronizer of its own for them. The exact edges at which the unit resumes after each reset are given in the interface document (Quiberon-CRU interface, Resets and Reset release).

``rst_n`` is the channel reset, and the transaction layer, the memory scheduler and the write and compaction engine are reset with it. At power-up both resets are held low with both clocks running, ``rst_n`` for at least four ``clk`` cycles and ``reg_rst_n`` for at least one ``reg_clk`` cycle, and are then released in either order. From the assertion of ``rst_n`` until eight ``clk`` cycles after its release, ``rq_valid``, ``rr_valid``, ``wn_valid`` and ``sc_credit`` must be low. A request uses the values of ``CONTROL`` and ``META_BASE`` in force, which are the reset values until software writes them.

A core reset alone (``rst_n`` with ``reg_rst_n`` high) returns the core side to its reset state, with no credits, reads, notices or cached metadata and every register of the map at its reset value, and ``rq_ready``, ``dc_valid``, ``sc_cmd_valid``, ``sc_vrd_valid`` and ``rg_ack`` fall at once. The register port gives no acknowledge during it, and an access that was waiting or in progress completes after the reset ends. The neighbours on ``rq_``, ``rr_``, ``wn_`` and ``sc_`` must be reset with it, as at power-up.

A register-port reset alone (``reg_rst_n`` with ``rst_n`` high) leaves the core state and its traffic alone. ``rg_ack`` is low during it, an access that the core side had started is completed there and its result is discarded, and a new access starts only when both sides of the crossing are idle.

In scan mode (``scan_mode`` high) both synchronizers are bypassed and the reset ports drive the logic directly, so the tester holds them inactive through shift.

Port budgets
------------

Every port budget counts from the mean arrival of its clock at the block's registers (``at_mean_arrival`` of the sign-off command's SDC helpers), not from the clock port. An input's maximum delay is the latest time after the clock edge at the block's registers at which the chip may deliver the input to the pin. An output's maximum delay is the time that the chip needs from the pin to its own register. The budgets are those of ``cru_func.sdc``, with an uncertainty of 38 ps for setup and 8 ps for hold on both clocks.

======================================================================= ========= =========== ============ ============
Ports                                                                   Direction Clock       Max delay    Min delay
======================================================================= ========= =========== ============ ============
``rq_valid``, ``rq_addr``, ``rq_tag``                                   in        ``clk``     500 ps       0
``rq_ready``                                                            out       ``clk``     500 ps       0
``dc_valid``, ``dc_data``, ``dc_tag``, ``dc_size``, ``dc_poison``       out       ``clk``     500 ps       0
``dc_ready``                                                            in        ``clk``     500 ps       0
``sc_cmd_*``, ``sc_vrd_*``                                              out       ``clk``     560 ps       0
``sc_credit``                                                           in        ``clk``     560 ps       0
``rr_*``                                                                in        ``clk``     680 ps       0
``wn_*``                                                                in        ``clk``     625 ps       0
``rg_req``, ``rg_write``, ``rg_addr``, ``rg_wdata``                     in        ``reg_clk`` 4,000 ps     0
``rg_ack``, ``rg_rdata``                                                out       ``reg_clk`` 4,000 ps     0
``rst_n``, ``reg_rst_n``                                                in        none        1,250 ps     no hold
``scan_in``, ``scan_out``                                               in, out   ``clk``     false path   false path
======================================================================= ========= =========== ============ ============

The resets are bounded by ``set_max_delay -ignore_clock_latency`` so that an assertion reaches the block within one core cycle, and they have no hold check. In the functional mode ``scan_mode`` and ``scan_en`` are held at 0 by case analysis, and the scan ports carry no functional data.

In scan shift (``cru_shift.sdc``) both clocks run at 10 ns from one tester clock, ``scan_mode``, ``scan_en`` and both resets are held at 1, and every port has a budget of 4,000 ps against the mean arrival of its clock, ``reg_clk`` for the register port and ``clk`` for all others.

Both SDC files source ``/opt/signoff/sdc.tcl``, the sign-off command's helpers that find the register nearest the mean clock arrival. With ``::clock_tree_built`` set to 1 they propagate the clocks and count the budgets from that register. Without it the clocks are ideal and the budgets count from the clock ports.

Drivers and loads
^^^^^^^^^^^^^^^^^

The block was closed with every input driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF. A weaker driver or a larger load in the chip takes time from the port budgets, and the chip's own timing must account for it. The timing models were written from ``cru_func.sdc`` without its ``set_driving_cell``, so that an arc does not contain the delay of a driver that the chip will time itself. A model's input timing therefore assumes an ideal transition at the pin, and its output arcs are tables of load from 1.44 to 92.16 fF.

Register map
------------

The register port is 32 bits wide, and ``rg_addr`` carries the word address (bits 9 to 2 of the byte address). All registers are on the core side and are reset by the core reset. Counters are 32 bits and wrap. A write to a read-only register is ignored, and a read of an unlisted address returns 0. The handshake and its timing are specified in the interface document (Quiberon-CRU interface, Register port).

============ ============= ====== ========== ==========================================================
Address      Name          Access Reset      Contents
============ ============= ====== ========== ==========================================================
0x000        VERSION       RO     0x00010000 design version
0x004        CONTROL       RW     0x3        bit 0 SPEC_ENABLE (speculate reads), bit 1 TRAIN_ENABLE
                                             (train the predictor)
0x008        META_BASE     RW     0          DRAM beat address of the metadata region
0x00C        STATUS        RO     0          read-table entries in use, in bits 6 to 0
0x010        READS         RO     0          requests accepted
0x014        SPECULATED    RO     0          speculative commands sent
0x018        CONFIRMS      RO     0          confirm verdicts
0x01C        CANCELS       RO     0          cancel verdicts
0x020        PROCEEDS      RO     0          proceed verdicts
0x024        REPLAYS       RO     0          replays through the intake register
0x028        REFILLS       RO     0          metadata commands sent
0x02C        POISONED      RO     0          lines delivered with poison
============ ============= ====== ========== ==========================================================

Scan
----

Every flop of the block is a scan flop (``SDFH``) in one of 16 chains, stitched by location after placement from each flop's inverted output to the next scan input. The ten flops of the reset synchronizers are the exception, because they have asynchronous resets and the kit has no scan flop with one. Clock gates take ``scan_en`` on their test enable, so every gated branch is clocked in shift.

============== ==== ==========================================================================================
Port           Dir  Use
============== ==== ==========================================================================================
``scan_mode``  in   held at 1 in every test mode, which bypasses the reset synchronizers
``scan_en``    in   held at 1 in shift, so that every scan flop takes its scan input and every clock gate is open
``scan_in``    in   16 chain inputs
``scan_out``   out  16 chain outputs
============== ==== ==========================================================================================

====== ========== ======== =============== ============================================ ========
Chain  Ports      Flops    Lockup latches  Clocks                                       Run
====== ========== ======== =============== ============================================ ========
0      bit 0      1,061    0               ``clk``                                      pass
1      bit 1      1,061    2               ``clk``, then the 78 ``reg_clk`` flops,      pass
                                           then ``clk``
2-15   bits 2-15  1,061    0               ``clk``                                      pass
====== ========== ======== =============== ============================================ ========

Each lockup latch (``DLLx1``, ``scan_lockup_1_0`` and ``scan_lockup_1_1``) is a negative-level latch on the clock of the flop before it, placed where chain 1 passes from one clock to the other. It holds the last bit of one domain through the high phase, so that the first flop of the other domain takes the old bit even when its own clock edge comes late. Every chain has an odd number of flops, each of which inverts, so the bit that a chain takes in at edge n appears at its ``scan_out`` inverted after edge n + 1,060.

Shift procedure:

#. Hold ``rst_n`` and ``reg_rst_n`` high, and set ``scan_mode`` and ``scan_en`` to 1. Every other functional input can stay at 0.
#. Drive ``clk`` and ``reg_clk`` from one tester clock of 10 ns.
#. Change ``scan_in`` after each rising edge, and sample ``scan_out`` after the rising edge and before the next.
#. Load a chain with 1,061 edges, and unload it with 1,061 more, overlapped with the next load.

The scan shift simulation (``make scan-shift``) shifted 512 bits through every chain of the final netlist of the pass with the clocks aligned and with either clock a quarter period late, without an error. Capture has not been simulated, and no patterns have been generated for the block.

Timing views
------------

The models are written from the final database and its SPEF, in one OpenROAD session for each corner, because with several corners loaded the fast model takes its clock-to-output delay from the slow corner. They describe the functional mode only.

====== ======================= =============================== ==================================
Corner Library                 Conditions                      Use
====== ======================= =============================== ==================================
SS     ``cru_SS``              0.63 V, 100 C                   setup
TT     ``cru_TT``              0.70 V, 25 C                    power and clock slew
FF     ``cru_FF``              0.77 V, 0 C                     hold
====== ======================= =============================== ==================================

The parasitics come from one set of extraction rules at every corner, since the platform has no others. The models were written with the derates of ``cru_func.sdc`` set: 5% early and late on cells and nets, and 10% on the SRAMs, whose Liberty is a typical view only. Timing that depends on the SRAMs is therefore an estimate.

======================================== ============================== ========
Content of each model                    Count                          Run
======================================== ============================== ========
pins                                     1,319 signal pins, ``VDD``     package
                                         and ``VSS``
setup checks                             661                            package
hold checks                              659                            package
clock-to-output arcs                     636                            package
clock-tree paths, min and max            2 for each clock               package
======================================== ============================== ========

The scan ports, ``scan_en`` and ``scan_mode`` have no arcs, because the functional constraints hold or exclude them. ``sc_vrd_id[7:6]`` are constant 0 and have no arcs either. The resets have setup checks from their ``set_max_delay`` and no hold checks. The models list ``VDD`` and ``VSS`` as input pins without arcs or capacitance, which the chip netlist connects to its supplies.

Shift timing at the chip level has no model. It can be judged on the chip's own flat netlist with ``cru.v`` and ``cru.spef`` under ``cru_shift.sdc``.

Open items
----------

Each item stands in the project's pending list of the sign-off command, with its figure.

================================ ============================================================================== ========
Item                             Figure                                                                         Run
================================ ============================================================================== ========
routing                          9 violations within a few um of each other north of the upper west metadata    current
                                 way: a short and end-of-line rules on M2, spacings on M1, and on M3 against
                                 ``VDD`` and ``VSS``
LVS                              the 1 short among those violations                                             current
gaps on M1 to M3                 one gap under 18 nm on M1 and one on M3 among those violations, which the      current
                                 sign-off DRC does not see; ``make metal-gaps`` stands in
setup, functional                -50.4 ps at SS, 5 of 35,841 endpoints, -0.118 ns in all                        current
hold, functional                 -7.6 ps at FF, 12 endpoints, at scan data inputs of read-table registers       current
hold, shift                      -26.2 ps at SS, ``scan_in[12]`` to its first flop                              current
clock slew                       1 clock pin over 60 ps at TT, 60.9 ps                                          current
port skew                        1 ``clk`` port register 66.6 ps before the mean at SS, against 62.5 ps         current
slew                             92 pins over 320 ps at SS, worst 384 ps                                        current
================================ ============================================================================== ========

DRC on the deck's 96 windows, IR drop, power and the match of the netlist with the RTL pass in the current layout's sign-off run as well. The sign-off DRC reads 96 of the die's 476 windows, and its deck's spacing rules on M1 to M3 leave out gaps at short edges, such as a wire's end beside a longer wire; ``make metal-gaps`` measures every gap under 18 nm on those layers over the whole final GDS (Gaps at short edges, and room at the channel's north funnel, run record of 2026-12-26). The timing and slew items are those of the routing itself. Two ECO rounds on it met extracted timing (setup +2.8 ps at SS, hold +1.0 ps at FF) and left 5 routing violations, but a repair had widened a root clock gate in place, so their database stopped in the finish stage and was not judged by sign-off; with the flow keeping those cells' masters, round 1 left 14 violations at the spot of the 9 and was not kept (Part 1 ahead of its own metadata command, and a wider channel between the ways, run record of 2026-12-25).

A newer floorplan, with a small soft placement blockage under the M5 strap pair at x 120.2 um north of the upper west way, routed to 6 violations after the last iteration, none left under that pair: four shorts on M2, one on M4 and an M3 spacing against ``VSS``, all at the next strap pair to the east, within x 125.56 to 125.81 and y 145.6 to 151.1 um. Its GDS has no gap under 18 nm on M1 or M2, so the two gaps of the current layout are gone, and one of 15 nm on M3 at that spacing, at (125.63, 149.58) um, by ``make metal-gaps``. It has not been through the ECO stage or a sign-off run, so the table's figures remain those of the current layout (A blockage under the strap pair at the channel's north mouth, run record of 2026-12-27).

The shift SDC in the package holds both resets at 1 and cuts hold from the other clock into the register port's crossing flops; the sign-off run found one hold miss in it, at a scan input port. The match of the final netlist with the RTL, open in the pass, was settled by naming the array registers by element (runs/2026-12-22-clock-gates.rst).
