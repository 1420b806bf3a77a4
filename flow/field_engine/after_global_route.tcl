# Global route stops with GRT-0116 on any overflow left after its congestion iterations,
# so a database here routed clean.

# REPAIR ON THE ROUTER'S PARASITICS
# Where the router detoured around the strip's full M4 tracks, wires came out longer than the
# placement estimate, and some drivers slewed over 240 ps. The read-data select and the
# level-2 select fan out through chains of slew buffers across the strip, which the placement
# estimate priced 230 ps too low. Slew, setup and then hold are repaired on the router's
# parasitics, with the flow's margins.
estimate_parasitics -global_routing
global_route -start_incremental
source $::env(ENGINE_FLOW)/electrical.tcl
engine_repair_design
repair_timing_helper -setup
repair_timing_helper -hold
source $::env(ENGINE_FLOW)/channel_guard.tcl
clear_channels
detailed_placement
# The router writes the report only where overflow is left.
set congestion $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion]} {
    error "after_global_route: overflow after the design repair, see $congestion"
}
check_placement -verbose
estimate_parasitics -global_routing

# TIMING AT GLOBAL ROUTE
source $::env(ENGINE_FLOW)/corner_slack.tcl
report_corner_slack 5_grt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/5_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 > $::env(REPORTS_DIR)/5_grt_hold.rpt
