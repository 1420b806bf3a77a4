# KIT UPDATE ECO: SESSION SET-UP
# The kit variant's routed database, the engine's constraints, the procedures of both ECOs, and
# the cells and limits that the kit update's repairs obey. Sourced by kit_eco.tcl and
# kit_repair.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

source $::env(ENGINE_FLOW)/corner_slack.tcl
source $::env(FASTROUTE_TCL)
source $::env(ENGINE_FLOW)/before_global_route.tcl
set_placement_padding -masters $padded_masters -right 0
source $::env(ENGINE_FLOW)/eco_edits.tcl
source $::env(COMMON_FLOW)/eco_route.tcl
source $::env(COMMON_FLOW)/kit_eco.tcl

# CELLS AND LIMITS
# As in the engine's first ECO (eco.tcl): the flow's dont-use list and the sign-off slew limit,
# which the engine's constraints do not give, and input hold repaired against 20 ps less delay.
set banned [kit_read_list $::env(KIT_BANNED)]
set_dont_use $::env(DONT_USE_CELLS)
kit_dont_use $banned
set_max_transition 320 [current_design]
set_input_delay {*}[at_mean_arrival clk] -min -20 [all_inputs -no_clocks]

