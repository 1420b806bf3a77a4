source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

# CELLS AND LIMITS
# These sessions are not among the flow's steps, which set the dont-use list each: a repair
# without it buffered long wires with HB1xp67 delay cells (874 ps of slew on the vector
# outputs, -298 ps of setup).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ENGINE_FLOW)/electrical.tcl

# Input hold against 20 ps less delay, as after the tree (after_cts.tcl).
set_input_delay {*}[at_mean_arrival clk] -min -20 [all_inputs -no_clocks]
source $::env(ENGINE_FLOW)/corner_slack.tcl
