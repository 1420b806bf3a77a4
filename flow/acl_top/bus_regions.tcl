source $::env(ACL_TOP_FLOW)/geometry.tcl
source $::env(ACL_TOP_FLOW)/bus_paths.tcl

proc fence {name box insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {acl_top_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# CHANNEL ENDS
# The through-bus registers are fenced into the two ends of the middle channel, the first stage
# at the west edge and the second at the east edge, next to their pins. The wire between the
# stages runs along the channel, where repair can give it repeaters.
set first [lmap bterm [bus_ports pkt_in] {lindex [cells_after $bterm] end}]
set second [lmap bterm [bus_ports pkt_out] {lindex [cells_before $bterm] end}]

set width [acl_top_um [[[ord::get_db_block] getDieArea] dx]]
lassign [acl_top_middle_channel] channel_y0 channel_y1
fence bus_west [list 0.0 $channel_y0 $::acl_top_bus_end $channel_y1] $first
fence bus_east [list [expr {$width - $::acl_top_bus_end}] $channel_y0 $width $channel_y1] $second
puts "through-bus: [llength $first] first-stage and [llength $second] second-stage registers fenced"
