# DETAILED ROUTE
# ASAP7 has no antenna rules, so the router's antenna repair has nothing to do.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Routed timing is read in the ECO's extraction session (eco_extract.tcl). Extraction here
# would come ahead of the flow's write and strip the router's patches from every wire of the
# routed database.

# FINAL
export SKIP_REPORT_METRICS = 1
