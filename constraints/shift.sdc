set core_period 10000
set ring_period 10000
source constraints/clocks.tcl

source constraints/derates.tcl
source constraints/boundary.tcl

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

source constraints/desc.tcl
source constraints/dec.tcl
source constraints/passthrough.tcl
source constraints/ring.tcl
source constraints/async.tcl
source constraints/scan.tcl

# scan_en is launched against clk, and its loads in the ring_clk domain (the flops of chain 15)
# would take the crossings' one-cycle bound of async.tcl. In this mode the tester drives both
# clocks in phase at the same 100 MHz, so those paths get one shift cycle, and their hold is timed.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports scan_en] -to [get_clocks ring_clk]
