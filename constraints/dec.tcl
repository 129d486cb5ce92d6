set_output_delay {*}$core_clock -max 400 [get_ports {dec_valid dec_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {dec_valid dec_data*}]

set_input_delay {*}$core_clock -max 400 [get_ports dec_ready]
set_input_delay {*}$core_clock -min 0 [get_ports dec_ready]
