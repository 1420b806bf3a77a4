# GLOBAL ROUTE
# The stock repair is skipped, and ours runs once on the router's parasitics at both corners
# (after_global_route.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(ACL_TOP_FLOW)/before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ACL_TOP_FLOW)/after_global_route.tcl
# Over the engines only M6 and M7 are free, and every wire from a west or east pin, and the
# through-bus beside the middle channel, runs there on M6. The router counts about half of M6's
# tracks in a gcell, so with the stock 0.25 (and with 0.10) the rows of straight bus wires over
# the engines overflowed by a wire (run T3). M6 keeps all its tracks, since the detailed router
# has twice the router's count.
export ACL_TOP_ROUTING_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.0 M7 0.10
# Congestion iterations: with the middle channel's M2 and M4 taken down to 40% (run T8, since
# dropped) 30 left 18 overflow, and T8c converged after 30; T6b had needed 24.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
