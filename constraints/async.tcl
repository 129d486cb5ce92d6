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

# Their hold is waived from the core's registers only. scan_en is launched on clk too and reaches
# the SE pins of chain 15 on ring_clk. The tester drives both clocks in phase in the shift mode,
# so that path keeps its hold check there and in the flow; signoff holds scan_en at 0 in func.
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks ring_clk]

# the resets are asynchronous at the pins and feed only their own two-flop
# synchronizers. The bound keeps each wire to the first stage within a core cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# slice_id is a strap that never changes after power-up. It is bounded to half a
# ring cycle only to keep its wires and the ring node's compare reasonable.
set_max_delay -ignore_clock_latency 5000 -from [get_ports slice_id*]
set_false_path -hold -from [get_ports slice_id*]
