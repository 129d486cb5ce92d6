# The functional constraints without the boundary's driving cells, for the block's timing views.
# write_timing_model counts a port's driving cell into every arc from that port, so the model
# would carry the boundary buffer's delay on top of the one the top level times itself.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
source constraints/func.sdc
rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell
