# DETAILED ROUTE
# ASAP7 has no antenna rules, so no repair is run after the router.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The detailed router stops after 12 iterations. In run T10 it left 81 violations after 12,
# all on M6 beside the M5-to-M8 via stacks at the column's centre (x 290 to 305 um, y 93 to
# 176 um, at the M5 straps' 2.976 um pitch), where the engines' vectors converge; they stood
# at 73 to 131 through iterations 12 to 19, at 3 to 4 minutes an iteration, so further
# iterations cost time without result. Their cause is the stacks' M6 pads, open in the grid.
export DETAILED_ROUTE_END_ITERATION = 12
