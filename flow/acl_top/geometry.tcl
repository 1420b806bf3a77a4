# FLOORPLAN SIZES
set ::acl_top_channel 12.0                 ;# engine to engine and engine to column
set ::acl_top_utilization 0.52
# M8 and M9, one strap of each rail per pitch. A probe of the grid with the engines' power
# alone (67.34 mW each, sources at the bump points, both rails) read, with eight-cut stacks,
# 2.54% and 2.71% at 10.8 um (2.24% and 2.40% with full stacks, T10's grid), 1.38% and 1.98%
# at 7.2 um, and 1.26% and 1.53% at 5.4 um. At 5.4 um the pins find too few free M6 tracks
# between the stacks (pins.tcl: 662 of the 690 needed), so the mesh takes 7.2 um.
set ::acl_top_mesh_pitch 7.2
set ::acl_top_mesh_width 1.6
set ::acl_top_mesh_offset 2.7              ;# centre of the first VDD strap, VSS half a pitch on
set ::acl_top_cut_pitch 0.078
# Rows of cuts in each M5-to-M8 via stack. A full stack under a 1.6 um M8 strap leaves a 1.6 um
# M6 pad, over the deck's 640 nm limit on M6 (M6.W.2, run T10); eight rows at the cut pitch
# leave about 0.6 um, and passed drc in run T4a.
set ::acl_top_stack_rows 8
# Box at the column's east edge, about mid-height, in um, where the M5-to-M8 stacks are left out
# (after_pdn.tcl).
set ::acl_top_stack_free_width 18.0
set ::acl_top_stack_free_below 44.0
set ::acl_top_stack_free_above 30.0
set ::acl_top_sram_feed_reach 7.0          ;# from an SRAM in that box east over the channel's M5 straps
set ::acl_top_bus_end 100.0                ;# length of each end of the middle channel that holds port cells
set ::acl_top_scan_end_reach 200.0         ;# farthest that a chain's last flop may stand from its scan_out pin
set ::acl_top_port_wire 140.0              ;# longest straight run from a west input pin to its port buffer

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
# Each stack holds acl_top_stack_rows rows of cuts at the cut pitch, centred on its strap; 0.1 um
# allows for the cut and its enclosure.
proc acl_top_mesh_bands {margin} {
  set height [acl_top_um [[[ord::get_db_block] getDieArea] dy]]
  set bands {}
  set step [expr {$::acl_top_mesh_pitch / 2.0}]
  set half [expr {(($::acl_top_stack_rows - 1) * $::acl_top_cut_pitch + 0.1) / 2.0 + $margin}]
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
