source $::env(ENGINE_FLOW)/eco_setup.tcl

# ROUTED TIMING
# Extraction rewrites every wire in memory and drops the router's patches (32,440 on run
# E5b's database), so it runs here, in a session that writes no database, and the ECO reads
# its SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_eco_before.spef
report_corner_slack 5_route
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_route_hold.rpt
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/5_route_slew.rpt
