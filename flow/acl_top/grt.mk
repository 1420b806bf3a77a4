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
# Resistance-aware routing and 10% of the nets with the worst slack as critical (probe on T8's
# tree database, 4 threads a probe): with the stock router the channel ends' clock feeds took
# 150 to 250 um of guides for each 55 um segment, the west end came 96 ps after its target and
# the through-bus stage path read -293.8 ps before any repair or balance; with both, the feeds
# ran straight on M6 (75 to 80 um), the west end came 14 ps before its target, the held bus
# wires lost a quarter of their M7, and the stage path met by 8.0 ps (worst -8.8 ps). The
# critical nets changed no route, alone or beside resistance-aware routing (probes B and E of
# run T10); they stay because T10 was built with them. Our incremental routes take the same
# switch (clock_rebalance.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose \
  -critical_nets_percentage 10
export ENABLE_RESISTANCE_AWARE = 1
# How much earlier the engines come on the register mean once extracted than on the router's
# parasitics, in ps at SS: the balance here aims each engine that much after the mean. The
# engine lines run straight from the clk port, while the top's register tree came 48.4 ps
# later extracted (run T10: 768.2 ps at global route, 816.6 ps at sign-off), and the engines
# came 17.4 to 56.2 ps earlier on the mean, 38.9 ps on average. In run T11, balanced 26.0 to
# 33.0 ps after the mean at global route, they came -0.4 to +40.2 ps on it at sign-off, 12.5 ps
# earlier on average, and an engine's scan output missed its output budget by 12.2 ps. The
# allowance is the two runs' average.
export ACL_TOP_ENGINE_EXTRACTION_ALLOWANCE = 25

