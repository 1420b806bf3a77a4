# CLOCK TREE
# The builder makes the register trees of clk and axi_clk. The macros' clock pins are held off
# them (before_cts.tcl) and hung on the clk tree afterwards, where the two trees are also
# balanced, the constraints read again and timing repaired at both corners (after_cts.tcl).
# The tree has no non-default rule, because repair after the tree and incremental routing
# can stop on the tree's rules (ODB-0445, GRT-0183).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ACL_TOP_FLOW)/before_cts.tcl
export POST_CTS_TCL = $(ACL_TOP_FLOW)/after_cts.tcl

# Macro clock drivers, repeaters and root buffers, the branch at the port that feeds the engine
# lines, the longest wire between two repeaters of a line and the farthest an SRAM taps the
# tree, in um, and how close a balance must come, in ps.
export ACL_TOP_CLOCK_DRIVER = BUFx12f_ASAP7_75t_R
export ACL_TOP_CLOCK_BRANCH = BUFx24_ASAP7_75t_R
export ACL_TOP_CLOCK_TRIM = BUFx2_ASAP7_75t_R
export ACL_TOP_CLOCK_SPAN = 70
export ACL_TOP_CLOCK_REACH = 150
export ACL_TOP_CLOCK_TOLERANCE = 5
# Delay of one trim buffer in front of a clock gate or a leaf buffer, in ps at the slow corner.
export ACL_TOP_GATE_TRIM_STEP = 20

# Register clock slew above which a net's far registers are split off, in ps at the slow
# corner, and the widest group behind one split buffer, in um. Sign-off allows 60 ps at the
# typical corner, and routing adds to the estimate.
export ACL_TOP_CLOCK_SLEW = 50
export ACL_TOP_CLOCK_GROUP = 20

# Clock lead of each SRAM on the clk register mean, in ps. The protocol-vector SRAMs lead by
# their 50 ps hold time, so that the write data and addresses from the registers need few
# hold buffers. The action SRAMs' address comes straight from the priority encoder's second
# stage, so they lead by nothing.
export ACL_TOP_SRAM_CLOCK_LEAD = fakeram7_64x256 50 fakeram_256x64 0

# Registers that drive the res_* ports, and their lead on the clk register mean at the tree
# stage, in ps at the slow corner (after_cts.tcl), inside the 50 ps port-skew window.
export ACL_TOP_RESULT_REGISTERS = u_action_path.u_result.*
export ACL_TOP_RESULT_CLOCK_LEAD = 40

# Lead of the first-stage through-bus registers on the clk register mean, in ps at the slow
# corner, inside the 50 ps port-skew window.
export ACL_TOP_INPUT_END_LEAD = 35
# How far ahead of its target each channel end is tapped at the tree stage, in ps at the slow
# corner. The top's tree comes later on the router's parasitics, where delay can only be added
# in front of an end's driver (clock_rebalance.tcl). With 20 ps (run T6b) the ends came 80 ps
# (SS) to 120 ps (FF) after the register mean at global route.
export ACL_TOP_END_ROUTE_MARGIN = 100
# How much later the channel ends come on the register mean once extracted than on the router's
# parasitics, in ps at the slow corner. The balance at global route aims each end that much
# ahead of its target. In run T10 the west end stood 36.9 ps ahead of the mean at global route
# and 19.2 ps after it at sign-off (+56.1), the east end 2.2 ps ahead and 44.5 ps after (+46.7):
# their feeds run 220 um along the through-bus's M6 band in the middle channel, and the
# extracted feed nets carry about three times as much coupling as ground capacitance.
export ACL_TOP_END_EXTRACTION_ALLOWANCE = 50
