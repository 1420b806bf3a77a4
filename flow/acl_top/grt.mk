# GLOBAL ROUTE
# The stock repair is skipped, and ours runs once on the router's parasitics at both corners
# (after_global_route.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(ACL_TOP_FLOW)/before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ACL_TOP_FLOW)/after_global_route.tcl
# Over the engines only M6 and M7 are free, and the through-bus, 1,152 wires, crosses them on
# M6. The router counts about half of M6's tracks in a gcell, four in most and three where a
# gcell holds only eight tracks, so with the stock 0.25 (and with 0.10) every such row over an
# engine overflowed by a wire. M6 keeps all its tracks, since the wires over the engines run
# straight and the detailed router has twice the router's count.
export ACL_TOP_ROUTING_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.0 M7 0.10
