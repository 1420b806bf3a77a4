source $::env(COMMON_FLOW)/padding.tcl

# LAYER ADJUSTMENTS
foreach {layer adjustment} $::env(ACL_TOP_ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# THROUGH-BUS LAYERS (grt.mk)
source $::env(ACL_TOP_FLOW)/geometry.tcl
lassign [acl_top_middle_channel] channel_y0 channel_y1
lassign [acl_top_column] column_x0 - column_x1 die_height
lassign [acl_top_engine_size] engine_width
set die_width [acl_top_um [[[ord::get_db_block] getDieArea] dx]]
set adjustment $::env(ACL_TOP_CHANNEL_ADJUSTMENT)
foreach box [list [list $::acl_top_bus_end $channel_y0 $engine_width $channel_y1] \
    [list [expr {$die_width - $engine_width}] $channel_y0 [expr {$die_width - $::acl_top_bus_end}] $channel_y1]] {
  foreach layer {M2 M4} {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
}
foreach box [list [list $engine_width 0.0 $column_x0 $die_height] \
    [list $column_x1 0.0 [expr {$die_width - $engine_width}] $die_height]] {
  foreach layer {M3 M5} {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
}
puts "before_global_route: $adjustment of the low layers' tracks taken along the through-bus route"
