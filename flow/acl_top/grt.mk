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
# Capacity taken off the low layers along the through-bus route, as a fraction of each gcell's
# tracks: M2 and M4 in the middle channel between its two ends. In run T7 each held bus wire
# of about 225 um came out at 70 to 78 fF and 424 ps of wire delay, about three times what M6
# and M7 give: to the router the middle channel is a horizontal route of some 700 free
# tracks, on M2 and M4 at 20 to 46 ohm per um. With these tracks taken, a wire leaves the
# channel over the engine, where only M6 and M7 are open.
export ACL_TOP_CHANNEL_ADJUSTMENT = 0.6
# Congestion iterations: T8 ended its 30 with 18 overflow (1,802 after 5, 42 after 25), where
# T6b had needed 24.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
