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

# THROUGH-BUS
# No row lies under the engines that the bus crosses, so a repeater on a bus port net could only
# land in a channel far from its path. The port nets stay held through the flow, each port
# buffer and the inverter after a second-stage register join the register's strip, and the
# output buffers start at a size that drives the wire across an engine.
set fenced 0
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
foreach bterm [concat [bus_ports pkt_in] [bus_ports pkt_out]] {
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set cells [expr {$output ? [cells_before $bterm] : [cells_after $bterm]}]
  set group [[lindex $cells end] getGroup]
  foreach inst [lrange $cells 0 end-1] {
    $group addInst $inst
    incr fenced
  }
  if {$output} {
    [lindex $cells 0] swapMaster $strong
  }
}
puts "through-bus: $fenced port buffers and inverters fenced with their registers"
