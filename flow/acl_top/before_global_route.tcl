source $::env(COMMON_FLOW)/padding.tcl

# LAYER ADJUSTMENTS
foreach {layer adjustment} $::env(ACL_TOP_ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# HELD THROUGH-BUS WIRES ON THE UPPER LAYERS
# The router weighs layer resistance for its critical nets, the 10% with the worst slack
# (grt.mk). The held bus wires have setup to spare, and in run T11's first global route 290 of
# the 576 wires from the drive buffers, 287 of those to the landing buffers and 308 of the
# column crossings ran over 20 um on M2 to M4, along the middle channel and up the channels
# beside the column (T10's bus_drive_500_net: 228 um there and none on M6, which left its
# far end over the slew limit). A maximum delay of 50 ps through their loads makes them the
# worst nets for this route only; after_global_route.tcl takes it off before any repair or
# report. In a probe on T11's tree database, 0, 6 and 157 wires kept over 20 um on M2 to M4,
# and the router converged after 15 iterations with 1,008,862 um of wire.
set ::acl_top_held_bus_loads [get_pins {bus_cross_west_*/A bus_cross_east_*/A bus_land_*/A}]
if {[llength $::acl_top_held_bus_loads] != 1728} {
  error "before_global_route: [llength $::acl_top_held_bus_loads] held bus loads, expected 1,728"
}
set_max_delay 50 -through $::acl_top_held_bus_loads
