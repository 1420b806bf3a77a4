# GLOBAL ROUTE
# Timing is repaired after the tree at both corners and only read here, after a slew and
# capacitance repair on the router's parasitics (after_global_route.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(ACL_TOP_FLOW)/before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ACL_TOP_FLOW)/after_global_route.tcl
# Over the engines only M6 and M7 are free, and the through-bus, 1,152 wires, crosses them on
# M6 between the via stacks of the mesh. With the stock 0.25 on every layer, two gcell rows
# over each engine still overflowed by one wire along the whole engine after five extra
# passes (2,341 gcells). The wires over the engines run straight, so M6 and M7 keep more of
# their tracks.
export ACL_TOP_ROUTING_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10 M7 0.10
