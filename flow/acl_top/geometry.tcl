# FLOORPLAN SIZES
set ::acl_top_channel 12.0                 ;# engine to engine and engine to column
set ::acl_top_utilization 0.52
set ::acl_top_mesh_pitch 10.8              ;# M8 and M9, one strap of each rail per pitch
set ::acl_top_mesh_width 1.6
set ::acl_top_mesh_offset 2.7              ;# centre of the first VDD strap, VSS half a pitch on
set ::acl_top_cut_pitch 0.078
set ::acl_top_bus_end 100.0                ;# length of each end of the middle channel that holds port cells

proc acl_top_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc acl_top_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc acl_top_engine_size {} {
  set master [[ord::get_db] findMaster field_engine]
  if {$master eq "NULL"} {
    error "field_engine has no LEF in this session"
  }
  return [list [acl_top_um [$master getWidth]] [acl_top_um [$master getHeight]]]
}

# Column between the west and east engines, as {x0 y0 x1 y1} in um. Each hook works it out
# again from the die and the engine outline, so that no step reads numbers left by another.
proc acl_top_column {} {
  lassign [acl_top_engine_size] engine_width engine_height
  set die [[ord::get_db_block] getDieArea]
  set width [acl_top_um [$die dx]]
  set height [acl_top_um [$die dy]]
  set x0 [expr {$engine_width + $::acl_top_channel}]
  set x1 [expr {$width - $engine_width - $::acl_top_channel}]
  return [list $x0 0.0 $x1 $height]
}

# Bands of height taken on M6 and M7 by the via stacks under the M8 straps, as {y0 y1} pairs.
# Each stack spans its strap's width.
proc acl_top_mesh_bands {margin} {
  set height [acl_top_um [[[ord::get_db_block] getDieArea] dy]]
  set bands {}
  set step [expr {$::acl_top_mesh_pitch / 2.0}]
  set half [expr {$::acl_top_mesh_width / 2.0 + $margin}]
  for {set y $::acl_top_mesh_offset} {$y < $height} {set y [expr {$y + $step}]} {
    lappend bands [list [expr {$y - $half}] [expr {$y + $half}]]
  }
  return $bands
}

# The middle channel between the north and south engines, as {y0 y1} in um.
proc acl_top_middle_channel {} {
  lassign [acl_top_engine_size] - engine_height
  set height [acl_top_um [[[ord::get_db_block] getDieArea] dy]]
  return [list $engine_height [expr {$height - $engine_height}]]
}
