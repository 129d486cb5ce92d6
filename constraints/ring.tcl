set_input_delay {*}$ring_clock -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]

set_output_delay {*}$ring_clock -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]
