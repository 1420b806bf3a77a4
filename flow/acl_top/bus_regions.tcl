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

# BUS STRIPS
# The through-bus registers are fenced into two strips in the channels beside the column, the
# first stage on the west and the second on the east, so that the bus crosses the column on M6
# and stays clear of the priority encoder in the middle.
set first [lmap bterm [bus_ports pkt_in] {lindex [cells_after $bterm] end}]
set second [lmap bterm [bus_ports pkt_out] {lindex [cells_before $bterm] end}]

lassign [acl_top_column] column_x0 column_y0 column_x1 column_y1
set strip 4.0
fence bus_first [list [expr {$column_x0 - $strip - 1.0}] $column_y0 [expr {$column_x0 - 1.0}] $column_y1] $first
fence bus_second [list [expr {$column_x1 + 1.0}] $column_y0 [expr {$column_x1 + $strip + 1.0}] $column_y1] $second
puts "through-bus: [llength $first] first-stage and [llength $second] second-stage registers fenced"
