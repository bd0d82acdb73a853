# Quiberon-CRU, the specification's limits for the level cru
kind = "block"
kit = "asap7"

# estimated at about 50,000 cells; the frozen RTL synthesizes to about 88,000 at 64 entries
cells = 100000

# SS 0.63 V 100 C for setup, FF for hold
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3.0

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 1.25

# clocks in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# transaction layer and decompressor
[[timing.port]]
name = ["rq_*", "dc_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# scheduler commands and verdicts
[[timing.port]]
name = ["sc_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# read return
[[timing.port]]
name = ["rr_*"]
modes = ["func"]
input_ns = [0.0, 0.68]

# write and compaction notices
[[timing.port]]
name = ["wn_*"]
modes = ["func"]
input_ns = [0.0, 0.625]

# register port on reg_clk
[[timing.port]]
name = ["rg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port in scan shift, against the 10 ns tester clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# each SRAM macro is taken at 4 mW for the IR drop
[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x64 = 4.0

# sustained reads per core cycle on the workload run, 80-cycle memory round trip
[[goal]]
figure = "bench_reads_per_cycle"
min = 0.6

# longest request-to-verdict time on a metadata hit, over every run
[[goal]]
figure = "bench_max_confirm_cycles"
max = 8

# outline fixed at RTL freeze: 270.432 x 169.020 um, 1.6:1 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 45700
max = 45710
