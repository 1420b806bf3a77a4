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
# New nets carry no parasitics in this session, so repeaters from repair_design would be
# sized for no wire. Drivers of pins over the slew limit are sized up instead (as in the
# engine's ECO). The spares come after the flow's global connection, and are joined here too.
source $::env(ACL_TOP_ROOT)/flow/field_engine/eco_edits.tcl
global_route -start_incremental
global_connect
eco_repair_slew 320 BUFx12f_ASAP7_75t_R
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect

# NETS TO ROUTE AGAIN
# Every signal net loses its wires and keeps its guides, and the router takes the whole top
# afresh. With only the 1,169 nets on 613 changed cells destroyed, the router's first pass
# reached 816,297 violations at 30% of the die (run T2, stopped).
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved"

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
