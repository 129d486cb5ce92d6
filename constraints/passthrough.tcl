set_input_delay {*}$core_clock -max 550 [get_ports pt_in*]
set_input_delay {*}$core_clock -min 0 [get_ports pt_in*]

set_output_delay {*}$core_clock -max 550 [get_ports pt_out*]
set_output_delay {*}$core_clock -min 0 [get_ports pt_out*]
