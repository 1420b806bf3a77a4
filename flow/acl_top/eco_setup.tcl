source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(ACL_TOP_FLOW)/reports.tcl

set ::clock_tree_built 1
source $::env(ACL_TOP_ROOT)/constraints/acl_top/flow.sdc
set_propagated_clock [all_clocks]

# The ECOs' incremental global routes end as the flow's did (grt.mk): in run T10 the ECO's
# route, without the resistance-aware switch, took resized through-bus drivers' held wires
# down to M3 and M4 (bus_drive_55: 213 um there, none on M6).
rename global_route acl_top_stock_global_route
proc global_route {args} {
  if {"-end_incremental" in $args && $::env(ENABLE_RESISTANCE_AWARE)} {
    lappend args -resistance_aware
  }
  acl_top_stock_global_route {*}$args
}
