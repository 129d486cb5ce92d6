# Placement repair (before repair_design in the flow's resize step).
#
# Fanout limit. In route-4, route-5 and route-6 the only slew misses were at the far pins of six
# nets that placement repair left with 53 to 122 loads (AND2 gates of the SRAM write data, each
# net running the length of a macro's pin edge). Global route estimated every pin under the
# 320 ps limit less the 20% slew margin; the routed wires came out about 1.3 times longer and
# the far pins reached 334.5 ps at SS and 361.1 ps at FF. A limit of 32 loads splits such a net
# into buffered groups by location, so no single wire spans the edge and the estimate's error
# on one net stays small. The limit lives only in this step's session: it is not written to the
# stage's SDC, so later repairs and the hand-off constraints do not carry it.
set_max_fanout 32 [current_design]
