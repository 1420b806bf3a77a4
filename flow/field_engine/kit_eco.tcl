source $::env(ENGINE_FLOW)/kit_setup.tcl

# BASE UNDER THE NEW RC
# RCX_RULES and the layer RC are the kit update's (build/kit_update).
eco_read_extraction 5_kit_before
report_corner_slack 5_kit_before

set block [ord::get_db_block]
kit_remove_fill $block
set before [eco_cells $block]
set guides_before [eco_net_guides $block]
puts "kit: [kit_count_banned $block $banned] banned instances in the base"

# SWAPS
# The padding that before_global_route.tcl sets is taken off above: it held the site that
# each x2 flop takes now, and with it the legalizer would move every swapped flop.
global_route -start_incremental
kit_swap_banned $block $banned $::env(KIT_MAPPING)
eco_legalize $block $before
global_connect

# REPAIR
# The swaps and rebuilt gates cost most of the 5% of cells that the ECO may change beyond
# them (make kit-update-check). Setup is repaired first with the flow's 25 ps margin by
# sizing only swapped, rebuilt and new cells, whose changes are part of their swaps, and then
# to zero slack by sizing any cell. Slew is repaired on free drivers only, and hold buffers
# take what is left. Repair runs with the router closed (kit_closed_parasitics), which is
# opened again for legalization and closed by kit_reroute.
kit_closed_parasitics $::env(RESULTS_DIR)/5_kit_before.spef
report_corner_slack 5_kit_swapped
set held [kit_hold_paid_cells $block $before $banned]
repair_timing_helper -setup -sequence sizeup,swap,vt_swap
kit_size_free_drivers 320
kit_release_cells $held
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence sizeup,swap,vt_swap -verbose
lassign [kit_report_changes $block $before $banned kit_sized] changes cells
kit_repair_hold_within $block $before [expr {int(floor(0.05 * $cells)) - $changes}]
report_corner_slack 5_kit_repaired
global_route -start_incremental
eco_legalize $block $before
check_placement -verbose
global_connect
kit_report_changes $block $before $banned kit_eco

# REROUTE
# The placed and repaired database is kept for reading the router's markers against it.
orfs_write_db $::env(RESULTS_DIR)/5_2_kit_placed.odb
kit_reroute $block [kit_changed_nets $block $before $guides_before] $guides_before 0

# The database is written first, because extraction drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
eco_read_extraction 5_kit_after
report_corner_slack 5_kit_after
puts "kit: [kit_count_banned $block $banned] banned instances left"
