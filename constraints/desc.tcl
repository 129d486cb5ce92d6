set_input_delay {*}$core_clock -max 450 [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {desc_valid desc_data*}]

set_output_delay {*}$core_clock -max 450 [get_ports desc_ready]
set_output_delay {*}$core_clock -min 0 [get_ports desc_ready]
