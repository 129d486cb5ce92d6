# clocks from the top level's tree, its last buffer at the edge
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_load 10 [get_ports {clk ring_clk}]

# descriptor source across the north edge, its port buffer and about 150 um of wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {desc_valid desc_data*}]
set_load 30 [get_ports {desc_valid desc_ready desc_data*}]

# decision sink across the south edge, about 150 um away
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports dec_ready]
set_load 30 [get_ports {dec_valid dec_ready dec_data*}]

# the packet buffer and the east neighbour abut, with their registers within about 100 um
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports pt_in*]
set_load 20 [get_ports {pt_in* pt_out*}]

# the ring runs to the next slice's node, up to a slice width away
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports ring_in_*]
set_load 60 [get_ports {ring_in_* ring_out_*}]

# resets, strap and test signals come from the top level's distribution
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n ring_rst_n slice_id* scan_en scan_in*}]
set_load 50 [get_ports {rst_n ring_rst_n slice_id* scan_en scan_in* scan_out*}]
