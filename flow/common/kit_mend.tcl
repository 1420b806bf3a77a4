# KIT UPDATE ECO: MENDING ROUTE
# A session of its own on the ECO's routed database, for the markers that its route left
# (kit_mend in kit_eco.tcl); KIT_MEND_ROUND counts from 1. The database is written again with
# the new wiring. KIT_MEND_REPORT names the router's report when it is not the kit ECO's (the
# top's first ECO, flow/acl_top/rules.mk).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(COMMON_FLOW)/kit_eco.tcl

set report [expr {[info exists ::env(KIT_MEND_REPORT)] ? $::env(KIT_MEND_REPORT) : "$::env(REPORTS_DIR)/5_kit_eco_drc.rpt"}]
set left [kit_mend [ord::get_db_block] $report $::env(KIT_MEND_ROUND)]
puts "kit: $left markers after mending round $::env(KIT_MEND_ROUND)"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
