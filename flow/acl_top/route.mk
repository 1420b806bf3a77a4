# DETAILED ROUTE
# ASAP7 has no antenna rules, so no repair is run after the router.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The detailed router stops after 20 iterations. In run T10, with full M5-to-M8 via stacks, it
# left 81 violations after 12, all on M6 beside the stacks' 1.6 um M6 pads at the column's
# centre (x 290 to 305 um, y 93 to 176 um, at the M5 straps' 2.976 um pitch), where the
# engines' vectors converge; they stood at 73 to 131 through iterations 12 to 19, at 3 to 4
# minutes an iteration. From run T11 the stacks leave about 0.6 um of M6 (geometry.tcl), so
# the router gets more iterations to converge, and the cap keeps a route that does not
# converge to about an hour. The ECO's routes stop after six (eco.tcl).
export DETAILED_ROUTE_END_ITERATION = 20
