Testbench on the full RTL
=========================

The testbench ran on the RTL of commit 5b1af5a under ``signoff run signoff/cru.toml --only lock,design,bench,coverage,mutants``. Lock, design, bench and coverage passed. The mutation check could not start, and the workload's throughput is below its floor. The same run on commit 4fdcef8, before the timing changes of the return path, gave the same results with 0.580 and 0.627 reads per cycle and 98.96% and 98.36% coverage.

============================== ======= ================= ================
Run                            Result  reads_per_cycle   confirm_cycles
============================== ======= ================= ================
``test=workload``              pass    0.582             8
``test=mix``                   pass    0.632             8
``test=ordering``              pass                      8
``test=relocation``            pass                      7
``test=idle``                  pass                      0 (none speculated)
``test=core_reset``            pass                      0 (none speculated)
``test=reg_reset``             pass                      7
``test=poison``                pass                      7
``test=formats``               pass                      7
``test=full``                  pass                      0 (none speculated)
``test=random +seed=1``        pass                      8
``test=random +seed=2``        pass                      8
============================== ======= ================= ================

All twelve runs took 5.4 s of simulation. Coverage over the runs was 99.46% of lines and 98.95% of branches.

Throughput
----------

The workload reads four lines per page over 1,024 pages twice, with the page mix 35% 16-byte lines, 25% 8-byte, 15% 24-byte, 10% 32-byte, 5% 48-byte and 10% an even mix, and an 80-cycle mean memory latency. Every page visit misses in the 256-page metadata cache, so there is one metadata command for every 3.5 reads. The run on commit 4fdcef8 printed::

    workload: 0.746 of the reads in the window speculated, 0.284 metadata commands per read
    workload: 3296 reads accepted from cycle 8893 to 14577 of the second pass
    FIGURE reads_per_cycle 0.580

A read lives 108 cycles on average from acceptance to delivery, where 64 entries allow 106 at 0.6 reads per cycle. By kind, speculated hits take 94 cycles, hits that were not speculated 101, speculated misses 121 and misses that were not speculated 200. Metadata commands leave 14 cycles after acceptance on average, and a line is delivered 9 cycles after the later of its metadata and data returns. These two waits are where the next cycles must come from.

An earlier, uncommitted version of the RTL, in which a read that waited a cycle in the intake was never speculated and a refill write stalled the lookup, reached 0.541 on the same workload. The one-cycle intake tolerance, refill writes that leave the other ways free and the refill register raised it to 0.580.

The floor on this figure is the goal ``bench_reads_per_cycle``, which signoff judges. It stands open in ``signoff/pending``.

Mutation check
--------------

The mutation check stopped before drawing any mutant::

    error run: with no mutant on, run test=workload of cru_tb does not pass on the RTL as Yosys reads it:
    a loop with no delay oscillates (see sim.delay_ps): %Error-DIDNOTCONVERGE: tb/cru_tb.sv:1:
    NBA region did not converge after '--converge-limit' of 100 tries

Every run of the bench stops at time 0 in the same way when the design is the netlist that Yosys reads from the RTL, while the same runs pass on the RTL. The same netlist built again with a convergence limit of 5,000, and again with the clock gates modelled by a flop on the falling edge in place of the latch, stopped in the same way, so the loop is neither slow to settle nor in the clock-gate model. A Verilator lint of that netlist shows no combinational loop. The cause was not found in this run. Mutants are therefore not yet in CI, and ``cru:mutants`` stands open in ``signoff/pending``.
