source $::env(COMMON_FLOW)/padding.tcl
source $::env(ACL_TOP_FLOW)/bus_paths.tcl

# PORT BUFFERS
# The ports are buffered here rather than by the flow, and every port net is held, so that the
# flow's buffer removal ahead of placement keeps the new buffers.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
set port_nets [lmap bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  $net getName
}]
set_dont_touch [get_nets $port_nets]

# HEAVY ENGINE INPUTS
# The placer's repair stopped (RSZ-2008, no buffering option) on a net that ends at an engine
# input of 75 fF. Those nets are held until they get buffers of their own at the engine pins
# (before_detail_place.tcl), and released after global placement.
source $::env(ACL_TOP_FLOW)/engine_pins.tcl
set heavy_nets [lsort -unique [lmap iterm [heavy_engine_inputs] {[$iterm getNet] getName}]]
set_dont_touch [get_nets $heavy_nets]
puts "before_global_place: [llength $heavy_nets] nets to heavy engine inputs held"

# CHANNEL ENDS
# Each through-bus port buffer and the inverter after a second-stage register join the
# register's fence, and so does the port buffer of each header and result port, so that every
# west and east pin is taken or driven at the near end of the middle channel. The inverter in
# front of each second-stage register joins its fence too: left free, the placer put it by the
# column's east crossing buffer, where an INVx1 then drove the wire to the east end (29.2 fF
# at 461.7 ps of slew on the router's parasitics, run T5j4).
set fenced 0
set stage_cells 0
set output_buffer [[ord::get_db] findMaster $::env(ACL_TOP_BUS_OUTPUT_BUFFER)]
foreach bterm [concat [bus_ports pkt_in] [bus_ports pkt_out]] {
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set cells [expr {$output ? [cells_before $bterm] : [cells_after $bterm]}]
  set group [[lindex $cells end] getGroup]
  foreach inst [lrange $cells 0 end-1] {
    $group addInst $inst
    incr fenced
  }
  if {$output} {
    [lindex $cells 0] swapMaster $output_buffer
    foreach inst [lindex [first_stage_walk [lindex $cells end]] 1] {
      $group addInst $inst
      incr stage_cells
    }
  }
}

set block [ord::get_db_block]
foreach {name ports} {bus_west {hdr_data* hdr_valid hdr_ready} bus_east {res_*}} {
  set group [$block findGroup $name]
  foreach pattern $ports {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      foreach iterm [[$bterm getNet] getITerms] {
        $group addInst [$iterm getInst]
        incr fenced
      }
    }
  }
}
puts "channel ends: $fenced port buffers and inverters fenced, $stage_cells cells in front of the second stage"

# COLUMN CROSSING
# Each wire between the stages gets a buffer at its first-stage register and one in each channel
# beside the column, spread over the crossing band in bit order, so that the column carries
# the bus on M6 at many heights and the repair after placement puts none of its repeaters
# among the AND and priority encoder at mid-height. The crossing net is held, since a
# repeater on it could only land in the column. The drive buffer is held too: the flow's
# remove_buffers, which runs after this hook, took all 576 of them in runs T5 to T5d, and
# each SDFHx1 first-stage register then drove its wire alone (434 ps of slew at global route).
source $::env(ACL_TOP_FLOW)/geometry.tcl
lassign [acl_top_column] column_x0 - column_x1 column_height
set middle [expr {$column_height / 2.0}]
set row_height [acl_top_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set repeater [[ord::get_db] findMaster $::env(ACL_TOP_BUS_REPEATER)]
set band $::env(ACL_TOP_BUS_CROSSING)
set bits [bus_ports pkt_out]
set crossing {}
set index 0
foreach bterm $bits {
  set stage_two [lindex [cells_before $bterm] end]
  set y [expr {floor(($middle - $band + 2.0 * $band * ($index + 0.5) / [llength $bits]) / $row_height) * $row_height}]
  set offset [expr {$index % 2 ? 1.0 : -1.0}]
  set load [first_stage_load $stage_two]
  set east [buffer_load $load $repeater bus_cross_east_$index [expr {$column_x1 + 6.0 + $offset}] $y]
  set west [buffer_load [$east findITerm A] $repeater bus_cross_west_$index [expr {$column_x0 - 6.0 + $offset}] $y]
  set drive [buffer_load [$west findITerm A] $repeater bus_drive_$index [expr {$::acl_top_bus_end / 2.0}] $middle]
  $drive setDoNotTouch 1
  [$block findGroup bus_west] addInst $drive
  $east setPlacementStatus FIRM
  $west setPlacementStatus FIRM
  lappend crossing [[[$west findITerm Y] getNet] getName]
  incr index
}
set_dont_touch [get_nets $crossing]
puts "column crossing: [llength $crossing] wires with a drive buffer and two crossing buffers"
