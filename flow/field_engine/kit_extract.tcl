# KIT UPDATE ECO: EXTRACTION OF THE ROUTED DATABASE
# In a session of its own, since extraction drops the router's patches from the wires in
# memory, and a repair that keeps those wires then routes against broken ones (K4c: the
# router reported checkConnectivity breaks on unchanged nets and crashed). kit_repair.tcl
# reads the SPEF. The pins over the slew limit are counted for the stage's pass loop.
source $::env(ENGINE_FLOW)/kit_setup.tcl
eco_read_extraction 5_kit_routed
report_corner_slack 5_kit_routed

# Pins over the slew limit at either corner, for the stage's pass loop (kit.mk).
set slew [open $::env(REPORTS_DIR)/5_kit_routed_slew.txt w]
puts $slew [sta::max_slew_violation_count]
close $slew
puts "5_kit_routed: [sta::max_slew_violation_count] pins over the slew limit"
