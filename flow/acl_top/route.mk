# DETAILED ROUTE
# ASAP7 has no antenna rules, so no repair is run after the router.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
