# EDGE ROWS
# The rails of the first and last rows would lie half outside the die and lose their vias, so
# those rows are dropped.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
}

source $::env(COMMON_FLOW)/scan_replace.tcl
source $::env(ACL_TOP_FLOW)/bus_regions.tcl
