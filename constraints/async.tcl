# the ring request reaches the core through a two-flop synchronizer, and the
# address and data beside it are held until the acknowledge returns. Every path
# from ring_clk to clk is bounded to one core cycle, so the held word has settled
# before the synchronized request selects it.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# the acknowledge and the core's ready flag reach the ring node through two-flop
# synchronizers, and the response data is held while the acknowledge is high.
# These paths get the same one-cycle bound.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# the resets are asynchronous at the pins and feed only their own two-flop
# synchronizers. The bound keeps each wire to the first stage within a core cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# slice_id is a strap that never changes after power-up. It is bounded to half a
# ring cycle only to keep its wires and the ring node's compare reasonable.
set_max_delay -ignore_clock_latency 5000 -from [get_ports slice_id*]
set_false_path -hold -from [get_ports slice_id*]
