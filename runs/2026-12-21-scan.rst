Scan chains
===========

The RTL of commit d965197 was placed again with the flow and constraints of commit 36b1ecb, in which ``scan_in`` is timed like any other input in func, and the chains were stitched in the new scan stage (``make scan``). Commit 36b1ecb changed the predictor's training-word write in ``cru_locator`` as well, which does not change the synthesized function, so the run is marked with commit "none" in the table.

::

    place: worst setup slack 3.7 ps, total negative slack 0.0 ps, hold 18.4 ps (ideal clocks)
    scan: 16797 scan flops, 78 on reg_clk, 4 synchronizer first stages
    scan: chain  2, 1050 flops, domains clk,reg_clk lockups 2, ends on u_regs.reg_up$_DFF_P_
    scan: worst setup slack -7.0 ps, total negative slack -72.4 ps, hold -5.6 ps (ideal clocks)

The first try stopped on 16 unconstrained scan inputs, those of the first flop of each chain, because the func constraints made every path from ``scan_in`` false. The false path was removed, and ``scan_in`` is now timed with a zero input delay. The 78 ``reg_clk`` flops sit in the middle of chain 2, with a lockup latch (DLLx1) on the launching clock at each of its two crossings, so that each crossing is a flop-to-flop path that the func constraints bound. The chains load each flop's QN with one more scan input, which costs 7 ps of setup at SS. Hold is repaired after the clock tree.

==================================== =========
Check                                Result
==================================== =========
check-floorplan, chain items         16 chains of 1,049 to 1,050 flops, every scan flop in exactly one, 2 crossings each with one lockup latch
scan-shift on ``4_scan.v``           512 bits through every chain in three clock alignments, 0 wrong, PASS
scan-shift-bad                       fails on swapped scan inputs (chains 0 and 1) and on bypassed lockups (chain 2, with one clock late), run on a stitched copy of an earlier placement
check-scan-bad                       fails on a cut chain and a missing lockup latch, run on the same copy
==================================== =========

The scan shift simulation takes about 3 minutes, nearly all of it in the Verilator build. It checks shift only: capture, shift timing with a clock tree and equivalence of the stitched netlist were not run.
