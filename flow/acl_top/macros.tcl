source $::env(ACL_TOP_FLOW)/geometry.tcl

set block [ord::get_db_block]
set width [acl_top_um [[$block getDieArea] dx]]
set height [acl_top_um [[$block getDieArea] dy]]
set middle [expr {$height / 2.0}]
lassign [acl_top_column] column_x0 - column_x1 -

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# place_macro puts the pins on their tracks, which can push a macro in a corner a few nm past the
# die. It is then moved back in by whole M4 pitches, which keeps the pins on track.
proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set die [[ord::get_db_block] getDieArea]
  set box [$inst getBBox]
  set pitch [acl_top_dbu 0.048]
  set dx [expr {min(0, [$die xMax] - [$box xMax]) + max(0, [$die xMin] - [$box xMin])}]
  set dy [expr {min(0, [$die yMax] - [$box yMax]) + max(0, [$die yMin] - [$box yMin])}]
  set dx [expr {$dx == 0 ? 0 : ($dx > 0 ? 1 : -1) * $pitch * int(ceil(abs($dx) / double($pitch)))}]
  set dy [expr {$dy == 0 ? 0 : ($dy > 0 ? 1 : -1) * $pitch * int(ceil(abs($dy) / double($pitch)))}]
  if {$dx != 0 || $dy != 0} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] location_x location_y
    $inst setLocation [expr {$location_x + $dx}] [expr {$location_y + $dy}]
  }
  $inst setPlacementStatus FIRM
}

# ENGINES
# Each engine's pins face the column, and vector bit 0 is next to the north-south channel.
lassign [acl_top_engine_size] engine_width engine_height
set corners [dict create \
  u_src_addr [list 0.0 [expr {$height - $engine_height}] R0] \
  u_dst_addr [list [expr {$width - $engine_width}] [expr {$height - $engine_height}] MY] \
  u_src_port [list 0.0 0.0 MX] \
  u_dst_port [list [expr {$width - $engine_width}] 0.0 R180]]
set engines [instances_of field_engine]
if {[llength $engines] != 4} {
  error "expected four field_engine instances, found [llength $engines]"
}
foreach inst $engines {
  set name [lindex [split [$inst getName] /.] end]
  if {![dict exists $corners $name]} {
    error "no corner for engine [$inst getName]"
  }
  put $inst {*}[dict get $corners $name]
}

# SRAMS
# Action SRAMs at the column's east side on either side of the priority encoder, pins west. The
# protocol-vector SRAMs are further out at its west side, pins east. The south ones are flipped, so
# that every SRAM's low bits face the middle.
set gap 6.0
set actions [instances_of fakeram_256x64]
set vectors [instances_of fakeram7_64x256]
if {[llength $actions] != 2 || [llength $vectors] != 2} {
  error "expected two fakeram_256x64 and two fakeram7_64x256, found [llength $actions] and [llength $vectors]"
}
set action_master [[lindex $actions 0] getMaster]
set action_width [acl_top_um [$action_master getWidth]]
set action_height [acl_top_um [$action_master getHeight]]
set vector_height [acl_top_um [[[lindex $vectors 0] getMaster] getHeight]]
set action_x [expr {$column_x1 - $action_width}]
put [lindex $actions 0] $action_x [expr {$middle + $gap}] R0
put [lindex $actions 1] $action_x [expr {$middle - $gap - $action_height}] MX
set vector_offset [expr {$gap + $action_height + 2 * $gap}]
put [lindex $vectors 0] $column_x0 [expr {$middle + $vector_offset}] MY
put [lindex $vectors 1] $column_x0 [expr {$middle - $vector_offset - $vector_height}] R180

foreach inst [concat $engines $actions $vectors] {
  set box [$inst getBBox]
  puts [format "%-40s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [acl_top_um [$box xMin]] [acl_top_um [$box yMin]] [acl_top_um [$box xMax]] [acl_top_um [$box yMax]]]
}
