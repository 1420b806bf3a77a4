# Global route stops with GRT-0116 on any overflow left after its congestion iterations,
# so a database here routed clean.

# TIMING AT GLOBAL ROUTE
source $::env(ENGINE_FLOW)/corner_slack.tcl
report_corner_slack 5_grt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/5_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 > $::env(REPORTS_DIR)/5_grt_hold.rpt
