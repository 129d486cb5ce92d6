set core_period 10000
set ring_period 10000
source constraints/clocks.tcl

# every scan flop takes SI and every clock gate is open while the chains shift
set_case_analysis 1 [get_ports scan_en]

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
