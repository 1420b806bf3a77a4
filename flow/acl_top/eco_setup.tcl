source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(ACL_TOP_FLOW)/reports.tcl

set ::clock_tree_built 1
source $::env(ACL_TOP_ROOT)/constraints/acl_top/flow.sdc
set_propagated_clock [all_clocks]
