source $::env(COMMON_FLOW)/padding.tcl

# SETUP REPAIR
# Long paths are mended once on the placement estimate. Nets that run the height of the column,
# or along a channel to a port, get repeaters first.
estimate_parasitics -placement
repair_design -max_wire_length 150 -verbose
repair_timing_helper -setup -setup_margin $::env(ACL_TOP_SETUP_MARGIN)
