source $::env(COMMON_FLOW)/padding.tcl

# LAYER ADJUSTMENTS
foreach {layer adjustment} $::env(ACL_TOP_ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
