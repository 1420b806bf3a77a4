# DETAILED ROUTE
# ASAP7 has no antenna rules, so the router's antenna repair has nothing to do.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(ENGINE_FLOW)/after_detail_route.tcl

# FINAL
export SKIP_REPORT_METRICS = 1
