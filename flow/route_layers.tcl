# Routing layers and global-route capacity, read by the global route
# (flow/route_pre.tcl) and the incremental route of the ECO
# (flow/eco_leaves.tcl)

set_routing_layers -signal M2-M7 -clock M4-M7

# M2 and M3 carry the pin access of dense logic and macro channels, so they
# keep more spare capacity than the upper layers. The router's first pass
# left 59% of its 25,538 violations on M2 and 26% on M3, while global routing
# filled M5 to M7 to 15%, 12% and 2% (run whole-1), so M2 and M3 keep ten
# points more of their tracks free than they did there.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.2
