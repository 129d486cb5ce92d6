create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_load 20 [all_outputs]

set_input_delay -clock clk -max 450 [get_ports {desc_valid desc_data*}]
set_input_delay -clock clk -min 0 [get_ports {desc_valid desc_data*}]
set_output_delay -clock clk -max 450 [get_ports desc_ready]
set_output_delay -clock clk -min 0 [get_ports desc_ready]

set_input_delay -clock clk -max 400 [get_ports dec_ready]
set_input_delay -clock clk -min 0 [get_ports dec_ready]

set_input_delay -clock ring_clk -max 4000 [get_ports ring_in_data*]
set_input_delay -clock ring_clk -min 0 [get_ports ring_in_data*]

# ring_in_valid is timed like a reset pin: a max delay and no hold check
set_max_delay -ignore_clock_latency 1000 -from [get_ports ring_in_valid]
set_false_path -hold -from [get_ports ring_in_valid]

set_output_delay -clock ring_clk -max 4000 [get_ports ring_out_*]
set_output_delay -clock ring_clk -min 0 [get_ports ring_out_*]

set_input_delay -clock clk -max 550 [get_ports pt_in*]
set_input_delay -clock clk -min 0 [get_ports pt_in*]
set_output_delay -clock clk -max 550 [get_ports pt_out*]
set_output_delay -clock clk -min 0 [get_ports pt_out*]
