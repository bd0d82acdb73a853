include = "signoff/cru.limits.toml"
design = "design.json"

# about 100,000 instances and eight SRAMs after routing
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/cru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cru_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/8_final.odb"
gds = "build/flow/8_final.gds"

# scan flops and their enables come in at the floorplan, chains after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops at the floorplan and the chains are stitched after placement, so functional mode holds scan_en low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chain that holds the reg_clk flops, each a negative-level latch on the clock of the flop before it, which holds its bit through the high phase in shift"

[[allow]]
what = "constant_output"
names = ["sc_vrd_id[6]", "sc_vrd_id[7]"]
reason = "a verdict answers a speculative command, which is always a home-chunk data command, so the metadata and part bits of its ID ({metadata, part, entry}) are always 0"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n", "u_core_reset.chain_q*"]
modes = ["func"]
reason = "both reset ports are asserted asynchronously and released through two-flop reset synchronizers; the synchronized core reset also clears the register side's copy of it through a reset synchronizer on reg_clk"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q*", "u_regs.ack_q*", "u_regs.u_core_reset_sync.chain_q*", "u_reg_reset.chain_q*"]
reason = "the toggle request and acknowledge, and each side's reset state, reach the other clock through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_write_q*", "u_regs.access_addr_q*", "u_regs.access_wdata_q*", "u_regs.read_data_q*"]
reason = "the access and its read data are held from the toggle until the acknowledge returns, and the other side samples them only after its synchronizer has seen the toggle"

# hand-off views, committed by make handoff-commit
[[rebuilt]]
committed = "handoff/cru.lef"
built = "build/flow/handoff/cru.lef"

[[rebuilt]]
committed = "handoff/cru_*.lib"
built = "build/flow/handoff/cru_*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/flow/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/cells/*.txt"
built = "build/flow/handoff/cells/*.txt"

[power]
workload = "test=workload"
