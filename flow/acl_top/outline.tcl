source $::env(ACL_TOP_FLOW)/geometry.tcl

# AREAS OF THE SYNTHESIZED NETLIST
set cell_area 0.0
set sram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[acl_top_um [$master getWidth]] * [acl_top_um [$master getHeight]]}]
  if {[$master getName] eq "field_engine"} {
    continue
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# DIE
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [acl_top_um [$site getHeight]]
set site_width [acl_top_um [$site getWidth]]
lassign [acl_top_engine_size] engine_width engine_height

# The die height is snapped down to whole rows, so the north-south channel stays within its limit.
set height [expr {floor((2 * $engine_height + $::acl_top_channel) / $row_height) * $row_height}]
set column_for_area [expr {($cell_area + $sram_area) / $::acl_top_utilization / $height}]
set column_for_ratio [expr {2 * $height - 2 * ($engine_width + $::acl_top_channel)}]
set column [expr {max($column_for_area, $column_for_ratio)}]
set width [expr {ceil((2 * ($engine_width + $::acl_top_channel) + $column) / $site_width - 1e-6) * $site_width}]
set column [expr {$width - 2 * ($engine_width + $::acl_top_channel)}]

# The core is the whole die, because the engines sit in its corners.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)

set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach line [list \
  [format "engine outline          %8.2f x %.2f um" $engine_width $engine_height] \
  [format "top standard cells      %8.0f um2" $cell_area] \
  [format "top SRAM macros         %8.0f um2" $sram_area] \
  [format "column for 52%%          %8.2f um" $column_for_area] \
  [format "column for 2:1          %8.2f um" $column_for_ratio] \
  [format "column                  %8.2f um, %.1f%% used" $column [expr {100 * ($cell_area + $sram_area) / ($column * $height)}]] \
  [format "north-south channel     %8.2f um" [expr {$height - 2 * $engine_height}]] \
  [format "die                     %8.2f x %.2f um, %.3f:1" $width $height [expr {$width / $height}]]] {
  puts $line
  puts $report $line
}
close $report
