# Detailed routing spent its passes on M2 and M3: after the first pass of route-9, 22,630 of the
# 37,828 faults were on M2 and 9,362 on M3, while global route had filled them to only 29% and 32%.
# Global route therefore leaves more of both to pin access and sends longer wires higher.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15
