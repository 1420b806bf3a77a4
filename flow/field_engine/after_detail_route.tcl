# TIMING AFTER ROUTING
extract_parasitics -ext_model_file $::env(RCX_RULES)
source $::env(ENGINE_FLOW)/corner_slack.tcl
report_corner_slack 5_route
