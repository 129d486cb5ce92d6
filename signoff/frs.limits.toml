# Lawton-FRS flow replication slice: the specification's targets.
# Static IR drop: 3% per rail at 1.25 times the power-virus power, so 2.4% at that power (static drop is linear in current).
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[power]
# SRAM power at one access per cycle, the specification's estimate
macro_mw = { fakeram7_256x256 = 2.5, fakeram_256x64 = 0.9, fakeram7_256x32 = 0.6 }

# core clock 1.0 GHz; uncertainty 8 ps hold, 30 ps setup
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# descriptor link, north edge
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# decision link, south edge
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# pass-through, west to east
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# control ring on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# sustained rate: one descriptor per cycle, as descriptors per 1,000 cycles
[[goal]]
figure = "bench_rate_permille"
min = 1000

# latency without bank contention
[[goal]]
figure = "bench_latency_cycles"
max = 14

# outline at RTL freeze: 52% starting utilization at about 3:2, 313.902 x 210.06 um
[[goal]]
figure = "die_area_um2"
min = 65900
max = 65980
