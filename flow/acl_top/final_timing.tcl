source $::env(ACL_TOP_FLOW)/clock_tree.tcl
source $::env(ACL_TOP_FLOW)/reports.tcl
source $::env(ACL_TOP_FLOW)/scan_ports.tcl

# PARASITICS AT EACH CORNER
# The stock report reads the extracted parasitics once, which leaves fast-corner hold a few ps
# off sign-off's, so they are read again for each corner.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# FINAL FIGURES
report_corner_slack 6_final
report_clock_tree_figures 6_clocks
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/6_final_hold.rpt
check_scan_ports final
