# KIT UPDATE ECO: EXTRACTION OF THE ROUTED DATABASE
# In a session of its own, since extraction drops the router's patches from the wires in
# memory, and a repair that keeps those wires then routes against broken ones (K4c: the
# router reported checkConnectivity breaks on unchanged nets and crashed). kit_repair.tcl
# reads the SPEF.
source $::env(ENGINE_FLOW)/kit_setup.tcl
eco_read_extraction 5_kit_routed
report_corner_slack 5_kit_routed
