source $::env(ACL_TOP_FLOW)/eco_setup.tcl

source $::env(FASTROUTE_TCL)
source $::env(ACL_TOP_ROOT)/flow/common/eco_route.tcl
source $::env(ACL_TOP_ROOT)/flow/field_engine/eco_edits.tcl
source $::env(ACL_TOP_ROOT)/flow/common/kit_eco.tcl

# CELLS AND LIMITS
# Input hold is repaired against 20 ps less delay, as in the top's first ECO (eco.tcl).
set banned [kit_read_list $::env(KIT_BANNED)]
set_dont_use $::env(DONT_USE_CELLS)
kit_dont_use $banned
set_input_delay {*}[at_mean_arrival clk] -min -20 [get_ports {hdr_valid hdr_data[*] rst_n pkt_in[*]}]
set_input_delay {*}[at_mean_arrival axi_clk] -min -20 [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]

# BASE UNDER THE NEW RC
# The engines are timed by the views of their own kit ECO.
eco_read_extraction 5_kit_before
report_corner_slack 5_kit_before

set block [ord::get_db_block]
kit_remove_fill $block
set before [eco_cells $block]
set guides_before [eco_net_guides $block]
puts "kit: [kit_count_banned $block $banned] banned instances in the base"

# SWAPS
global_route -start_incremental
kit_swap_banned $block $banned $::env(KIT_MAPPING)
eco_legalize $block $before
global_connect

# REPAIR
# Rebuffering is left out of setup repair. On this routed database it builds each net's tree
# from the global route, and on nets whose route misses one of their pins it stops with
# RSZ-0074, with the router open or closed and after a fresh global route alike (kit_eco.tcl).
# Setup is repaired by sizing and pin swaps, and slew by sizing, since the through-bus inputs
# cross the engines with no row for a buffer at the port. The swapped, rebuilt and new cells
# are sized first; then every driver still over the limit, each a change of its own: in run
# K9, which sized the first kind only, 72 drivers stayed over at SS under the new RC. Hold
# buffers take what is left of the 5% change limit.
kit_closed_parasitics $::env(RESULTS_DIR)/5_kit_before.spef
report_corner_slack 5_kit_swapped
repair_timing_helper -setup -sequence sizeup,swap,vt_swap
set held [kit_hold_paid_cells $block $before $banned]
kit_size_free_drivers 320
kit_release_cells $held
# The through-bus drive buffers are held for the flow's buffer removal, and may be sized here,
# as in the top's first ECO (eco.tcl); most of K9's misses were their held wires' loads.
set bus_drives [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] bus_drive_*]
foreach name $bus_drives {
  [$block findInst $name] setDoNotTouch 0
}
kit_size_free_drivers 320
foreach name $bus_drives {
  [$block findInst $name] setDoNotTouch 1
}
lassign [kit_report_changes $block $before $banned kit_sized] changes cells
kit_repair_hold_within $block $before [expr {int(floor(0.05 * $cells)) - $changes}]
report_corner_slack 5_kit_repaired
global_route -start_incremental
eco_legalize $block $before
check_placement -verbose
global_connect
kit_report_changes $block $before $banned kit_eco

# REROUTE
# Guides stretch to pins that legalization moved by up to 5 um, as in the top's first ECO.
kit_reroute $block [kit_changed_nets $block $before $guides_before] $guides_before 5

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
eco_read_extraction 5_kit_after
report_corner_slack 5_kit_after
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_kit_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_kit_hold.rpt
puts "kit: [kit_count_banned $block $banned] banned instances left"
