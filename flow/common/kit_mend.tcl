# KIT UPDATE ECO: MENDING ROUTE
# A session of its own on the ECO's routed database, for the markers that its route left
# (kit_mend in kit_eco.tcl); KIT_MEND_ROUND counts from 1. The database is written again with
# the new wiring.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(COMMON_FLOW)/kit_eco.tcl

set left [kit_mend [ord::get_db_block] $::env(REPORTS_DIR)/5_kit_eco_drc.rpt $::env(KIT_MEND_ROUND)]
puts "kit: $left markers after mending round $::env(KIT_MEND_ROUND)"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
