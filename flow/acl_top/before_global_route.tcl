source $::env(COMMON_FLOW)/padding.tcl

# LAYER ADJUSTMENTS
foreach {layer adjustment} $::env(ACL_TOP_ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# THROUGH-BUS LAYERS (grt.mk)
# Each box keeps 1 um inside the engines' edges and the die's. A box that reached them (run
# T8's first start) took capacity off gcells that had none left, and the router's count wrapped
# round (GRT-0113 and GRT-0114, 'Underflow in reduce'): M2 and M4 came out with thirty times
# their tracks. The global-route stage now stops on either message (rules.mk). The channels
# beside the column keep their tracks: with M3 and M5 taken there as well (run T8), global
# route ended its 30 iterations with 18 overflow, in 14 of its 16 gcells on M6 at the column's
# east edge (x 305 um, y 91 to 124 um), beside the east one.
source $::env(ACL_TOP_FLOW)/geometry.tcl
lassign [acl_top_middle_channel] channel_y0 channel_y1
lassign [acl_top_engine_size] engine_width
set die_width [acl_top_um [[[ord::get_db_block] getDieArea] dx]]
set adjustment $::env(ACL_TOP_CHANNEL_ADJUSTMENT)
set inset 1.0
set boxes [list \
  [list $::acl_top_bus_end $channel_y0 $engine_width $channel_y1] {M2 M4} \
  [list [expr {$die_width - $engine_width}] $channel_y0 [expr {$die_width - $::acl_top_bus_end}] $channel_y1] {M2 M4}]
foreach {box layers} $boxes {
  lassign $box x0 y0 x1 y1
  set box [list [expr {$x0 + $inset}] [expr {$y0 + $inset}] [expr {$x1 - $inset}] [expr {$y1 - $inset}]]
  foreach layer $layers {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
}
puts "before_global_route: $adjustment of the low layers' tracks taken along the through-bus route"
