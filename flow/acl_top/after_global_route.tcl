source $::env(ACL_TOP_FLOW)/clock_tree.tcl
source $::env(ACL_TOP_FLOW)/reports.tcl
source $::env(ACL_TOP_FLOW)/clock_rebalance.tcl

set ::register_gates_routed [register_gates]

# The held bus wires' maximum delay served the route alone (before_global_route.tcl).
unset_path_exceptions -through $::acl_top_held_bus_loads
set path [lindex [find_timing_paths -path_delay max -through [get_pins bus_cross_west_0/A]] 0]
if {$path eq "" || [get_property $path slack] < -300} {
  error "after_global_route: the held bus wires' maximum delay still applies"
}

# Global route stops with GRT-0116 on any overflow left after its congestion iterations, so
# a database here routed clean.
# It is written before the repair, so that its paths and clock nets can be read again in a
# session of their own without routing again.
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb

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
# T5d's repair had 8,856 of 29,856 nets left after 20 minutes. The repair runs inside an
# incremental route, which routes its new nets when it ends: a repeater's net made outside
# it is unknown to the router, and the setup repair after it then crashed in the router's
# pin access update (T5f, signal 11 in GlobalRouter::addDirtyNet).
global_route -start_incremental
estimate_parasitics -placement
repair_design_helper
detailed_placement
global_route -end_incremental {*}[incremental_route_args]
estimate_parasitics -global_routing

# CONSTRAINTS ON THE ROUTER'S PARASITICS
# The port budgets count from the register nearest the clock mean, which the constraints chose
# on the placement estimate after the tree. On the router's parasitics that register can stand
# far from the mean (T5d: 897.9 ps against 714.3), and sign-off chooses again on the final
# layout, so the constraints are read again here before setup is repaired.
set ::clock_tree_built 1
source $::env(ACL_TOP_ROOT)/constraints/acl_top/flow.sdc
set_propagated_clock [all_clocks]

# CLOCK BALANCE ON THE ROUTER'S PARASITICS (clock_rebalance.tcl)
# The early engines, channel ends and axi_clk get buffers until they meet their targets. The
# constraints are read again afterwards, since the arrivals moved.
report_clock_tree_figures 5_clocks_routed
# The channel ends go first: their 1,152 registers are part of the mean, so their delay moves
# it (run T11's first global route: six buffers there took the mean from 663.7 to 680.7 ps at
# SS, after the engines had been balanced to the earlier figure).
set end_delays [delay_early_ends $::env(ACL_TOP_CLOCK_TOLERANCE)]
set engine_delays [delay_early_engines $::env(ACL_TOP_CLOCK_TOLERANCE)]
set axi_delays [delay_early_axi_clk $::env(ACL_TOP_CLOCK_TOLERANCE)]
puts "after_global_route: $engine_delays buffers delay the engines, $end_delays the channel ends, $axi_delays axi_clk"
report_clock_tree_figures 5_clocks_rebalanced
check_register_gates $::register_gates_routed after_global_route
source $::env(ACL_TOP_ROOT)/constraints/acl_top/flow.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/5_grt_setup_before_repair.rpt
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
set congestion $::env(REPORTS_DIR)/congestion_post_repair.rpt
file delete $congestion
global_route -end_incremental {*}[incremental_route_args] -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion]} {
  error "after_global_route: overflow after the repair, see $congestion"
}
check_placement -verbose
estimate_parasitics -global_routing
check_trim_loads after_global_route

# TIMING AT GLOBAL ROUTE
report_corner_slack 5_grt
report_clock_tree_figures 5_clocks
report_clock_outliers 5_clock_outliers 15
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/5_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/5_grt_hold.rpt
