source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(ACL_TOP_FLOW)/reports.tcl

set ::clock_tree_built 1
source $::env(ACL_TOP_ROOT)/constraints/acl_top/flow.sdc
set_propagated_clock [all_clocks]

# This session is not one of the flow's steps, which set the dont-use list each.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# PARASITICS
# Written and read back as SPEF, as sign-off reads them. On the first routed top the clock
# came out later than at global route, and the through-bus inputs missed hold by 50 ps.
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}
read_extraction 5_eco_before
report_corner_slack 5_eco_before

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# The spares come after the flow's global connection, and are joined here too.
global_route -start_incremental
global_connect
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect

# NETS TO ROUTE AGAIN
# Only the nets on cells that are new, resized or moved lose their wires.
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $nets] nets to route again"

set congestion $::env(REPORTS_DIR)/congestion_eco.rpt
file delete $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion]} {
  puts "eco: global route left overflow, see $congestion"
}

# DETAILED ROUTE
set markers $::env(REPORTS_DIR)/5_eco_drc.rpt
detailed_route -output_drc $markers -verbose 1
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
if {[file exists $markers] && [file size $markers]} {
  error "eco: the router left DRC markers, see $markers"
}

# The database is written first, because extraction drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
read_extraction 5_eco_after
report_corner_slack 5_eco_after
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_eco_hold.rpt
