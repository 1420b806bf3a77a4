source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

# CELLS AND LIMITS
# This session is not one of the flow's steps, which set the dont-use list each: a repair here
# without it buffered long wires with HB1xp67 delay cells (874 ps of slew on the vector
# outputs, -298 ps of setup). The engine's constraints give no transition limit, and the
# cells' own bind only their outputs, so repair left 641 input pins over sign-off's 320 ps at
# the slow corner, on nets that fan out to 133 gates in the rule words. The limit is set here.
set_dont_use $::env(DONT_USE_CELLS)
set_max_transition 320 [current_design]

# Sign-off times one corner a session and takes the register nearest that corner's mean as
# the ports' reference. With both corners loaded the reference is another register, and
# input hold read 16 ps better here than at sign-off (run E4c: +5 ps against -11 ps at FF).
# Input hold is therefore repaired against 20 ps less delay.
set_input_delay {*}[at_mean_arrival clk] -min -20 [all_inputs -no_clocks]
source $::env(ENGINE_FLOW)/corner_slack.tcl
source $::env(FASTROUTE_TCL)
source $::env(ENGINE_FLOW)/before_global_route.tcl
source $::env(ENGINE_FLOW)/eco_edits.tcl
source $::env(COMMON_FLOW)/eco_route.tcl

# PARASITICS
eco_read_extraction 5_eco_before
report_corner_slack 5_eco_before

# PLACEMENT AND GUIDES BEFORE REPAIR
set block [ord::get_db_block]
set before [eco_cells $block]
set guides_before [eco_net_guides $block]

# EDITS AND REPAIR
# The port registers are brought within 15 ps before and 40 ps after the registers' mean
# clock arrival, outputs without a buffer get one, and drivers of pins over the slew limit
# are sized up (eco_edits.tcl). Then setup and hold at both corners on the extracted
# parasitics, with the flow's margins, and the cells are legalized. Nets of new cells are estimated until they are routed.
# The spares are made after the flow's global connection, so their supply pins are joined here.
global_route -start_incremental
eco_balance_port_clocks 15 40 BUFx2_ASAP7_75t_L
eco_buffer_output_ports BUFx4_ASAP7_75t_L
eco_repair_slew 320 BUFx12f_ASAP7_75t_L
repair_timing_helper -setup
repair_timing_helper -hold

eco_legalize $block $before
check_placement -verbose
global_connect

# NETS TO ROUTE AGAIN
# Nets keep their first guides only where their pins stayed in place (run E5b). Trial E5c
# also stretched guides to moved pins, split the rule words' fanouts and repaired a second
# time after the reroute: setup read -49.4 ps after the first reroute, against -33.2 ps, and
# the second repair crashed (signal 11).
eco_reroute $block $before $guides_before 0

# The database is written first, because extraction drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
eco_read_extraction 5_eco_after
report_corner_slack 5_eco_after

