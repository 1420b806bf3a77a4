source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing.txt
set out [open $report w]

# CELLS
set cells 0
set registers 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[$master isSequential]} { incr registers }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $out [format "standard cells %d, registers %d, area %.0f um2" $cells $registers $area]

# SETUP AT THE SLOW CORNER
# First as the flow sees it, with scan_en and test_mode free, then in the functional mode.
puts $out [format "flow constraints: worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
source $::env(ACL_TOP_ROOT)/constraints/acl_top/func_test_off.sdc
puts $out [format "functional mode: worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
close $out

report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
