# STAGE FIGURES
# Worst and total slack for setup and hold at each corner in ps, and the cell count, to the log
# and to a report of the stage.
proc report_corner_slack {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_corner_slack.txt w]
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set lines [list [format "standard cells %d, %.0f um2" $cells $area] \
    [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]]
  foreach corner {slow fast} {
    lappend lines [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  foreach line $lines {
    puts "$stage: $line"
    puts $report $line
  }
  close $report
}

# CLOCK FIGURES
# Mean register arrival of both clocks at each corner, and for every macro clock pin its
# arrival against the clk mean. An engine's registers see the clock at its pin plus the
# insertion delay that its view gives for the corner.
proc report_clock_tree_figures {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}.txt w]
  foreach corner {slow fast} {
    set view $::env([dict get {slow ACL_TOP_ENGINE_SLOW_LIB fast ACL_TOP_ENGINE_FAST_LIB} $corner])
    set clk_mean [mean_clock_arrival clk $corner]
    set axi_mean [mean_clock_arrival axi_clk $corner]
    set lines [list [format "%s: clk register mean %.1f ps, axi_clk register mean %.1f ps (%+.1f)" \
      $corner $clk_mean $axi_mean [expr {$axi_mean - $clk_mean}]]]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set iterm [$inst findITerm clk]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set pin [sta_pin $iterm]
      set arrival [pin_arrival $pin $corner]
      set slew [get_property $pin slew_max]
      if {[[$inst getMaster] getName] eq "field_engine"} {
        set insertion [view_clock_tree_delay $view clk $slew]
        lappend lines [format "  %-36s pin %6.1f ps, insertion %6.1f ps, registers %+6.1f ps on the mean, slew %5.1f ps" \
          [$inst getName] $arrival $insertion [expr {$arrival + $insertion - $clk_mean}] $slew]
      } else {
        lappend lines [format "  %-36s pin %6.1f ps, %+6.1f ps on the mean, slew %5.1f ps" \
          [$inst getName] $arrival [expr {$arrival - $clk_mean}] $slew]
      }
    }
    foreach line $lines {
      puts "$stage: $line"
      puts $report $line
    }
  }
  close $report
}
