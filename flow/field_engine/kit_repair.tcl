# KIT UPDATE ECO: REPAIR ON THE ROUTED DATABASE
# The ECO repairs on the placement estimate of its new cells' wires and then routes every signal
# net again; the route cost setup (K4b: +0.1 ps before the route, -35.1 ps on the extraction
# after it). This session repairs once more on the routed database's extraction, and routes only
# the nets whose pins changed, keeping all other wires. As in the ECO, setup is repaired first
# by sizing only cells that the ECO swapped, rebuilt or added, which costs no change, and then
# by sizing any cell within what is left of the 5% change limit, counted against the base's
# final DEF; hold buffers take the rest. Slew is repaired first (K5: five clock-gate enables
# at up to 330 ps under the new RC). The router's markers go to the mending rounds
# (kit_mend.tcl).
source $::env(ENGINE_FLOW)/kit_setup.tcl
source $::env(COMMON_FLOW)/kit_base_cells.tcl

# The extraction of kit_extract.tcl's session.
read_spef $::env(RESULTS_DIR)/5_kit_routed.spef

set block [ord::get_db_block]
set base [kit_base_cells $::env(KIT_BASE_DEF)]
set now [eco_cells $block]
set guides_now [eco_net_guides $block]
lassign [kit_report_changes $block $base $banned kit_routed] changes cells
set limit [expr {int(floor(0.05 * $cells))}]

# The moves are sizing and threshold swaps only. A pin swap reconnects a net to a pin that its
# extracted network does not reach, and the timer then counts no wire to that pin: in K5's
# second pass one resize and two pin swaps took the worst path from -25.7 to +1.6 ps, and the
# route of the changed nets gave -27.5 ps back on the new extraction. New nets (repeaters,
# hold buffers) have no extracted wire either until the next pass extracts them.
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
lassign [kit_report_changes $block $base $banned kit_routed_slew] changes cells
set held [kit_hold_paid_cells $block $base $banned]
repair_timing_helper -setup -sequence sizeup,vt_swap
kit_release_cells $held
report_corner_slack 5_kit_routed_free
lassign [kit_report_changes $block $base $banned kit_routed_free] changes cells
if {$changes < $limit} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence sizeup,vt_swap -verbose
}
lassign [kit_report_changes $block $base $banned kit_routed_sized] changes cells
if {$changes > $limit} {
    error "kit: $changes changes after setup repair, over the limit of $limit"
}
kit_repair_hold_within $block $base [expr {$limit - $changes}]
report_corner_slack 5_kit_routed_repaired
eco_legalize $block $now
check_placement -verbose
global_connect
lassign [kit_report_changes $block $base $banned kit_repair] changes cells
if {$changes > $limit} {
    error "kit: $changes changes after repair, over the limit of $limit"
}

# REROUTE OF THE CHANGED NETS
set nets [eco_changed_nets $block $now $guides_now]
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "kit: [llength $nets] nets changed by the repair lose their wires"
global_route -end_incremental -allow_congestion
eco_keep_guides $block $guides_now 0
kit_detailed_route $block $::env(REPORTS_DIR)/5_kit_eco_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
eco_read_extraction 5_kit_repaired
report_corner_slack 5_kit_repaired_routed
