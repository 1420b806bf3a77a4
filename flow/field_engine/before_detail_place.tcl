source $::env(COMMON_FLOW)/padding.tcl

# SETUP REPAIR
# The stock flow repairs timing only after the tree. Here the long paths are mended once on
# the placement estimate, so that placed timing is read after sizing and buffering.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin $::env(PLACE_SETUP_SLACK_MARGIN)

# CHANNEL GUARD
source $::env(ENGINE_FLOW)/channel_guard.tcl
clear_channels
