source $::env(COMMON_FLOW)/padding.tcl
source $::env(ACL_TOP_FLOW)/stack_free.tcl
acl_top_clear_stacks pads

# ENGINE INPUT BUFFERS
# Some engine inputs reach the engine's registers over long wires of its own, 5 to 75 fF a pin
# in its view. A port buffer drove 44 fF over 70 um to one of them and missed setup by 122 ps,
# which repair did not mend. Each such input gets a strong buffer at the pin, so that the wire
# from the column drives a buffer instead.
source $::env(ACL_TOP_FLOW)/engine_pins.tcl
set block [ord::get_db_block]
set pin_buffer [[ord::get_db] findMaster $::env(ACL_TOP_ENGINE_PIN_BUFFER)]
set heavy [heavy_engine_inputs]
foreach iterm $heavy {
  set name [regsub -all {[^A-Za-z0-9_]} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]_buffer
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $pin_buffer $name]
  set driven [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $driven
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  lassign [$iterm getAvgXY] - x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "before_detail_place: [llength $heavy] engine inputs over $::env(ACL_TOP_ENGINE_PIN_LOAD) fF buffered at the pin"

# SETUP REPAIR
# Long paths are mended once on the placement estimate. Nets that run the height of the column,
# or along a channel to a port or an engine pin, get repeaters first.
estimate_parasitics -placement
repair_design -max_wire_length 100 -verbose
repair_timing_helper -setup -setup_margin $::env(ACL_TOP_SETUP_MARGIN)
