source $::env(ENGINE_FLOW)/eco_setup.tcl
source $::env(FASTROUTE_TCL)
source $::env(ENGINE_FLOW)/before_global_route.tcl
source $::env(ENGINE_FLOW)/eco_edits.tcl
source $::env(COMMON_FLOW)/eco_route.tcl

# PARASITICS
# From the extraction session before this one (eco_extract.tcl), so that the wires loaded here
# keep the router's patches. A second round (ECO_ROUND=2) starts from the first round's
# database and extraction, and repairs what the first round's reroute left, without edits.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set start [expr {$round == 1 ? "5_eco_before" : "5_eco_after"}]
read_spef $::env(RESULTS_DIR)/$start.spef
report_corner_slack ${start}_round_$round

# PLACEMENT AND GUIDES BEFORE REPAIR
set block [ord::get_db_block]
set before [eco_cells $block]
set guides_before [eco_net_guides $block]

# EDITS AND REPAIR
# The port registers are brought within 15 ps before and 40 ps after the registers' mean
# clock arrival, outputs without a buffer get one, and drivers of pins over the slew limits
# of data and clock pins are sized up (eco_edits.tcl). Then setup and hold at both corners on the extracted
# parasitics, with the flow's margins, and the cells are legalized. New nets carry no
# parasitics until they are routed (EST-0027), so the repair prices them as bare pins.
# The spares are made after the flow's global connection, so their supply pins are joined here.
global_route -start_incremental
if {$round == 1} {
    eco_balance_port_clocks 15 40 BUFx2_ASAP7_75t_L
    eco_buffer_output_ports BUFx4_ASAP7_75t_L
}
eco_repair_slew 320 BUFx12f_ASAP7_75t_L
eco_repair_clock_slew 60
repair_timing_helper -setup
repair_timing_helper -hold

eco_legalize $block $before
check_placement -verbose
global_connect

# NETS TO ROUTE AGAIN
# Only nets whose pins changed are routed again, and all other wires stay. A whole reroute
# moved untouched wires enough that paths met by the repair failed after it (run E5b:
# -33.2 ps at SS, met before the reroute).
eco_reroute_changed $block $before $guides_before 0

# The database is written first, because extraction drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_eco_after.spef
report_corner_slack 5_eco_after_round_$round
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_eco_hold.rpt
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/5_eco_slew.rpt
