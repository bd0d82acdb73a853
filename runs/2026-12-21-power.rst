Idle power and four-state simulation
====================================

Both checks ran on the synthesized netlist and the stitched placement of the RTL of commit d965197 (see the scan record), with the scripts of commit 36b1ecb.

Idle power
----------

``make idle-power`` takes switching activity as SAIF from two Verilator runs of the testbench: the whole ``test=workload`` run for full load, and for idle a window of 32 cycles in ``test=idle`` after the unit has been quiet for 16 cycles, with every root gate closed and no input, credit or register access. Flops are annotated by their RTL names, together with the macro and clock-gate outputs and the input ports, and OpenSTA propagates the rest. Power is at TT with wires estimated from the placement and ideal clocks::

    full load: 16800 of 16807 registers annotated (99.96%), 1669 macro and gate outputs, 677 input ports, 5 of 5 root gates
    full load: standard cells 15.882 mW (sequential 5.971, combinational 9.179, clock 0.733), macros 17.417 mW apart
    idle: standard cells 0.706 mW (sequential 0.677, combinational 0.022, clock 0.008), macros 1.031 mW apart
    idle_power: corner TT, idle 0.706 mW, full load 15.882 mW, ratio 4.44%, limit 15%, PASS

Most of the idle power comes from the 602 registers on the free-running clock. The 512 ``dc_data`` registers are among them, because synthesis gave their enable no leaf gate, although the plan puts the port data registers behind leaf gates. The clock tree will add its own power to both figures, so the ratio is an estimate until it is measured on the routed design. ``make idle-power-bad`` fails on a missing activity file and on one from another hierarchy that annotates none of the registers (run on an earlier placement).

Four-state simulation
---------------------

``make four-state`` runs the synthesized netlist in Icarus with the kit's RVT cell models (LVT cells mapped to their RVT twins, since the kit ships RVT models only) and the SRAM contents random at time 0. For 783 cycles after reset it checks that ``rq_ready``, ``dc_valid``, ``sc_cmd_valid``, ``sc_vrd_valid`` and ``rg_ack`` are never unknown, and that the fields that go with them are known while their valid is high::

    four_state: 783 cycles checked after reset, 8 reads accepted, 18 commands, 0 verdicts, 18 returns, 8 lines delivered, 3 register acknowledges
    four_state: PASS

No read was speculated, so the verdict fields were never seen with their valid high. ``dc_data`` (payload) and ``scan_out`` are not checked. ``make four-state-bad`` feeds the ``sc_cmd_valid`` flop from its own output, and the run fails with 2,290 unknown values, as it should.
