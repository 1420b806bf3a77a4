# FINAL
# The engine's layout is merged into the GDS as a cell of its own. The fakerams have none.
export ADDITIONAL_GDS = $(ACL_TOP_ENGINE_GDS)
export PRE_FINAL_REPORT_TCL = $(ACL_TOP_FLOW)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(ACL_TOP_FLOW)/final_timing.tcl
