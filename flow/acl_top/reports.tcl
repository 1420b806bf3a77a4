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

# CLOCK OUTLIERS
# The registers whose clock arrives furthest from the clk mean at the slow corner, each with
# the clock path back to the port: every net's driver, fanout, placed span (half perimeter of
# its pins) and routed length per layer from the global router's guides, and each hop's wire
# and cell delay. The routed length over the span shows a detour, and the layers a slow wire.
proc clock_net_guides {net} {
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]
    set layer [[$guide getLayer] getName]
    if {![dict exists $lengths $layer]} {
      dict set lengths $layer 0.0
    }
    dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
  }
  return [join [lmap {layer length} $lengths {format "%s %.0f" $layer $length}] ", "]
}

proc clock_net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { return 0.0 }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc report_clock_outliers {stage count} {
  set mean [mean_clock_arrival clk slow]
  set ranked {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {![dict exists $corners slow]} continue
    set offset [expr {[dict get $corners slow] * 1e12 - $mean}]
    lappend ranked [list $offset $pin]
  }
  set ranked [lsort -real -index 0 $ranked]
  set picked [concat [lrange $ranked 0 [expr {$count - 1}]] [lrange $ranked end-[expr {$count - 1}] end]]
  set report [open $::env(REPORTS_DIR)/${stage}.txt w]
  puts $report [format "clk register mean %.1f ps at slow; %d registers, the %d earliest and latest" \
    $mean [llength $ranked] $count]
  foreach entry $picked {
    lassign $entry offset pin
    puts $report [format "\n%s %+.1f ps" [get_full_name $pin] $offset]
    set iterm [sta::sta_to_db_pin $pin]
    while {$iterm ne "NULL" && $iterm ne ""} {
      set net [$iterm getNet]
      if {$net eq "NULL"} break
      set load_arrival [pin_arrival [sta_pin $iterm] slow clk]
      set driver [$net getFirstOutput]
      set span [clock_net_span $net]
      set guides [clock_net_guides $net]
      set fanout [expr {[llength [$net getITerms]] - 1}]
      if {$driver eq "NULL"} {
        puts $report [format "  %-48s port, fanout %3d, span %6.1f um, routed {%s}, at load %.1f ps" \
          [$net getName] $fanout $span $guides $load_arrival]
        break
      }
      set driver_arrival [pin_arrival [sta_pin $driver] slow clk]
      set inst [$driver getInst]
      set input "NULL"
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
          set input $other
          break
        }
      }
      set cell_delay ""
      if {$input ne "NULL"} {
        set cell_delay [format "%.1f" [expr {$driver_arrival - [pin_arrival [sta_pin $input] slow clk]}]]
      }
      puts $report [format "  %-48s %s %s, fanout %3d, span %6.1f um, routed {%s}, wire %.1f ps, cell %s ps" \
        [$net getName] [$inst getName] [[$inst getMaster] getName] $fanout $span $guides \
        [expr {$load_arrival - $driver_arrival}] $cell_delay]
      set iterm $input
    }
  }
  close $report
}
