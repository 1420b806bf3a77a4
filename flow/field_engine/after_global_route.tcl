# Global route stops with GRT-0116 on any overflow left after its congestion iterations,
# so a database here routed clean.

# TIMING AT GLOBAL ROUTE
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/5_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 > $::env(REPORTS_DIR)/5_grt_hold.rpt
