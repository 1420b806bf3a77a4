# SCAN CHAINS, SPARES AND CHANNEL EDGES
source $::env(COMMON_FLOW)/scan_stitch.tcl
source $::env(COMMON_FLOW)/spares.tcl
source $::env(ENGINE_FLOW)/channel_buffers.tcl
source $::env(COMMON_FLOW)/regions.tcl
remove_regions

estimate_parasitics -placement

# CONSTRAINTS
source $::env(COMMON_FLOW)/constraint_check.tcl
check_constraints global_place
