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
# Each wire between the stages gets four buffers: a drive buffer in the west end, a crossing
# buffer in each channel beside the column, and a landing buffer in the east end. The crossing
# buffers are spread over the crossing band in bit order, so that the column carries the bus on
# M6 at many heights and none of its buffers lands among the AND and priority encoder at
# mid-height; the net between them is held, since a repeater on it could only land in the
# column. The nets from the drive buffer to the west crossing buffer and from the east crossing
# buffer to the landing buffer are held as well, so that each is one wire that leaves the
# channel once, over the engine, and runs to its crossing height: in run T6b the repair put
# repeaters on them along the middle channel, where the horizontal tracks were full, and the
# router took each segment up over the engine to a free M6 track and back down again, about
# 200 um of M7 a segment (1,225 ps from clock to data). A wire that crosses far from the
# channel's height has its drive and landing buffers nearer the column, so that no held wire
# is longer than about 225 um; the buffers of the wires that cross near mid-height stand up to
# ACL_TOP_BUS_CLIMB further out, which spreads the climbs over that length of the engine's M7.
# The drive buffer is held too: the flow's remove_buffers, which runs after this hook, took
# all 576 of them in runs T5 to T5d, and each SDFHx1 first-stage register then drove its wire
# alone (434 ps of slew at global route). The drive and landing buffers are fixed in place
# during global placement, like the crossing buffers (after_global_place.tcl releases them).
source $::env(ACL_TOP_FLOW)/geometry.tcl
lassign [acl_top_column] column_x0 - column_x1 column_height
lassign [acl_top_middle_channel] channel_y0 channel_y1
set die_width [acl_top_um [[$block getDieArea] dx]]
set middle [expr {$column_height / 2.0}]
set row_height [acl_top_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set channel_rows [expr {int(floor(($channel_y1 - $channel_y0) / $row_height))}]
set repeater [[ord::get_db] findMaster $::env(ACL_TOP_BUS_REPEATER)]
set launcher [[ord::get_db] findMaster $::env(ACL_TOP_BUS_LAUNCH)]
set band $::env(ACL_TOP_BUS_CROSSING)
set climb $::env(ACL_TOP_BUS_CLIMB)
set bits [bus_ports pkt_out]
set held {}
set index 0
foreach bterm $bits {
  set stage_two [lindex [cells_before $bterm] end]
  set y [expr {floor(($middle - $band + 2.0 * $band * ($index + 0.5) / [llength $bits]) / $row_height) * $row_height}]
  set offset [expr {$index % 2 ? 1.0 : -1.0}]
  # Buffers of wires that cross above mid-height take the channel's upper rows, the others
  # its lower rows, a row apiece in turn.
  set lift [expr {min(1.0, abs($y - $middle) / $band)}]
  set row [expr {$index % ($channel_rows / 2)}]
  set end_y [expr {$y > $middle ? $channel_y0 + ($channel_rows - 1 - $row) * $row_height : $channel_y0 + $row * $row_height}]
  set out [expr {(1.0 - $lift) * $climb}]
  set load [first_stage_load $stage_two]
  set land [buffer_load $load $repeater bus_land_$index [expr {$die_width - $::acl_top_bus_end + 2.0 + $out}] $end_y]
  set east [buffer_load [$land findITerm A] $launcher bus_cross_east_$index [expr {$column_x1 + 6.0 + $offset}] $y]
  set west [buffer_load [$east findITerm A] $repeater bus_cross_west_$index [expr {$column_x0 - 6.0 + $offset}] $y]
  set drive [buffer_load [$west findITerm A] $launcher bus_drive_$index [expr {$::acl_top_bus_end - 4.0 - $out}] $end_y]
  $drive setDoNotTouch 1
  [$block findGroup bus_west] addInst $drive
  [$block findGroup bus_east] addInst $land
  foreach inst [list $drive $west $east $land] {
    $inst setPlacementStatus FIRM
  }
  foreach inst [list $drive $west $east] {
    lappend held [[[$inst findITerm Y] getNet] getName]
  }
  incr index
}
set_dont_touch [get_nets $held]
puts "column crossing: $index wires with drive, crossing and landing buffers, [llength $held] nets held"
