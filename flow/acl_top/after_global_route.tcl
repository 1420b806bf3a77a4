source $::env(ACL_TOP_FLOW)/clock_tree.tcl
source $::env(ACL_TOP_FLOW)/reports.tcl

# Global route stops with GRT-0116 on any overflow left after its congestion iterations, so
# a database here routed clean.

# REPAIR ON THE ROUTER'S PARASITICS
# Wires that detour come out longer than the placement estimate, and the tree's wires slower.
# Read on the router's parasitics without repair, the longest through-bus outputs missed setup
# by 109 ps. Slew and capacitance, then setup at both corners, are repaired once more, and
# the moved cells routed again. Hold is not repaired here: the through-bus input registers
# are clocked up to 70 ps after the register mean on this estimate, and more once extracted
# (T2: +25 ps repaired at global route, -50 ps routed), so the repair spent 409 buffers on
# 675 endpoints in 700 passes and had gained 3 ps. Their hold is left to the tree.
# Slew and capacitance are repaired on the placement estimate. On the router's parasitics
# each repeater reroutes the dirty nets and counts the whole grid's overflow again, and
# T5d's repair had 8,856 of 29,856 nets left after 20 minutes.
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
set congestion $::env(REPORTS_DIR)/congestion_post_repair.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion]} {
  error "after_global_route: overflow after the repair, see $congestion"
}
check_placement -verbose
estimate_parasitics -global_routing

# TIMING AT GLOBAL ROUTE
report_corner_slack 5_grt
report_clock_tree_figures 5_clocks
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/5_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/5_grt_hold.rpt
