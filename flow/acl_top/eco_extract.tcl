source $::env(ACL_TOP_FLOW)/eco_setup.tcl
source $::env(ACL_TOP_ROOT)/flow/common/eco_route.tcl

# ROUTED TIMING
# Extraction drops the router's patches from every wire in memory, so it runs in a session
# that writes no database, and the ECO reads its SPEF and keeps the routed wires.
eco_read_extraction 5_eco_before
report_corner_slack 5_route
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_route_hold.rpt
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/5_route_slew.rpt
