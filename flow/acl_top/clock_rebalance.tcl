# CLOCK BALANCE ON THE ROUTER'S PARASITICS
# The tree stage balances the top's register tree, the engine lines and axi_clk on the placement
# estimate. On the router's parasitics the register tree comes about 60 ps later, and the engine
# lines and axi_clk's tree do not (runs T5f, T5g and T5j): the engines' registers then lead the
# top's by 55 to 73 ps and axi_clk's by 65 ps. Taking buffers out of the top's tree in that
# session stopped the stage every way it was tried (T5g to T5j3: EST-0104 at the next resizer
# command after edits through the database, a crash in the router after remove_buffers). These
# steps therefore only add buffers, through the resizer (insert_buffer), in front of the early
# engines' and channel ends' clock drivers and at the axi_clk port, each change inside an
# incremental route and measured again on the router's parasitics. Units that come late for
# want of a nearer tap are not mended here.

# Lateness of each engine's registers on the top's register mean at the slow corner, in ps,
# with the target ACL_TOP_ENGINE_EXTRACTION_ALLOWANCE after the mean (grt.mk).
proc routed_engine_lags {} {
  set mean [expr {[mean_clock_arrival clk slow] + $::env(ACL_TOP_ENGINE_EXTRACTION_ALLOWANCE)}]
  set lags {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "field_engine"} continue
    set pin [sta_pin [$inst findITerm clk]]
    set insertion [view_clock_tree_delay $::env(ACL_TOP_ENGINE_SLOW_LIB) clk [get_property $pin slew_max]]
    dict set lags [$inst getName] [expr {[pin_arrival $pin slow] + $insertion - $mean}]
  }
  if {[dict size $lags] != 4} {
    error "clock_rebalance: [dict size $lags] engines found, expected four"
  }
  return $lags
}

# axi_clk's register mean ahead of clk's, in ps at the slow corner (positive: axi_clk early).
proc axi_clk_lead {} {
  return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
}

# The stage's own incremental routes route as the first global route did (grt.mk).
proc incremental_route_args {} {
  return [expr {$::env(ENABLE_RESISTANCE_AWARE) ? {-resistance_aware} : {}}]
}

# Runs a change of the tree inside an incremental route, then prices the wires on the router's
# parasitics again.
proc routed_change {script} {
  global_route -start_incremental
  uplevel 1 $script
  detailed_placement
  global_route -end_incremental {*}[incremental_route_args]
  estimate_parasitics -global_routing
}

# A buffer in front of a load pin, placed at it.
proc buffer_in_front {iterm master name} {
  set net [get_nets [[$iterm getNet] getName]]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] - x y
  insert_buffer -buffer_cell $master -net $net -load_pins [list [sta_pin $iterm]] \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] -buffer_name $name
}

# Lateness of each channel end's registers on its target, in ps at the slow corner. The west
# end's target is the register mean less its lead. The east end's is the mean, or the west end's
# arrival plus that lead where the west end came later: the east end captures the through-bus
# stage path that the west end launches, and in run T7 the east end, tapped 100 ps early while
# the west end could not be, captured it 183 ps before its launch at global route.
# Both targets stand ACL_TOP_END_EXTRACTION_ALLOWANCE ahead of the mean (cts.mk), or the
# allowance given.
proc routed_end_lags {{allowance ""}} {
  if {$allowance eq ""} {
    set allowance $::env(ACL_TOP_END_EXTRACTION_ALLOWANCE)
  }
  set mean [expr {[mean_clock_arrival clk slow] - $allowance}]
  set lead $::env(ACL_TOP_INPUT_END_LEAD)
  set arrivals {}
  foreach end {west east} {
    set driver [[ord::get_db_block] findInst clk_${end}_end]
    if {$driver eq "NULL"} {
      error "clock_rebalance: no clock driver clk_${end}_end"
    }
    set arrival [unit_arrival $driver]
    if {$arrival eq ""} {
      error "clock_rebalance: no register below clk_${end}_end has a clock arrival"
    }
    dict set arrivals $end $arrival
  }
  set west [dict get $arrivals west]
  return [dict create west [expr {$west - ($mean - $lead)}] \
    east [expr {[dict get $arrivals east] - max($mean, $west + $lead)}]]
}

# EARLY UNITS
# Each unit (an engine, or a channel end) earlier than its target by more than the tolerance
# gets buffers in front of its clock driver: one to learn the step, then, in up to three more
# rounds, as many as bring it nearest the target without passing the tolerance. lags_command returns each unit's lag, and
# driver_command the driver of a named unit. change_command runs each round's insertions and
# prices the wires again.
set ::routed_delay_stem routed_delay
proc delay_early {lags_command driver_command tolerance {change_command routed_change}} {
  set master $::env(ACL_TOP_CLOCK_DRIVER)
  set added 0
  set step ""
  for {set round 0} {$round < 4} {incr round} {
    set lags [{*}$lags_command]
    set counts {}
    dict for {name lag} $lags {
      if {$lag >= -$tolerance} continue
      # No unit may end later than the tolerance; the first round takes the tree stage's
      # trim step as its guess.
      set guess [expr {$step eq "" ? $::env(ACL_TOP_GATE_TRIM_STEP) : $step}]
      set count [expr {int(floor((-$lag + $tolerance) / $guess))}]
      if {$step eq ""} {
        set count [expr {min($count, 1)}]
      }
      if {$count > 0} {
        dict set counts $name $count
      }
    }
    if {![dict size $counts]} break
    $change_command {
      dict for {name count} $counts {
        set driver [{*}$driver_command $name]
        for {set k 0} {$k < $count} {incr k} {
          buffer_in_front [$driver findITerm A] $master \
            [regsub -all {[^A-Za-z0-9_]} $name _]_${::routed_delay_stem}_[incr ::routed_delays]
        }
      }
    }
    set after [{*}$lags_command]
    set moved {}
    dict for {name count} $counts {
      lappend moved [expr {([dict get $after $name] - [dict get $lags $name]) / $count}]
      incr added $count
      puts [format "clock_rebalance: %s %d buffers in front of its clock driver, registers %+.1f ps on the target (was %+.1f)" \
        $name $count [dict get $after $name] [dict get $lags $name]]
    }
    # The largest step seen, so that no unit passes its target: with the smallest, T6b's second
    # round put three and five buffers where one had moved the engines 14.0 to 26.4 ps, and
    # they ended 17.5 to 42.1 ps late.
    # A round in which no unit moved toward its target by 1 ps ends the balance: in run T9 one
    # buffer in front of the east channel end left it 26.7 ps further from its target (why was
    # not read), the step fell to its 1 ps floor, and the next round put 123 buffers there.
    set step [tcl::mathfunc::max {*}$moved]
    if {$step < 1.0} {
      puts [format "clock_rebalance: no unit moved toward its target (largest move %+.1f ps a buffer), balance ends" $step]
      break
    }
  }
  return $added
}

# ENGINES
# An engine's clock driver is the buffer at its clock pin (after_cts.tcl).
proc engine_clock_driver {name} {
  set driver [[ord::get_db_block] findInst [regsub -all {[^A-Za-z0-9_]} $name _]_clock]
  if {$driver eq "NULL"} {
    error "clock_rebalance: no clock driver for $name"
  }
  return $driver
}

proc delay_early_engines {tolerance} {
  return [delay_early routed_engine_lags engine_clock_driver $tolerance]
}

# CHANNEL ENDS
# The tree stage taps each end ACL_TOP_END_ROUTE_MARGIN ahead of its target, so that the
# delay added here can bring it back.
proc end_clock_driver {end} {
  return [[ord::get_db_block] findInst clk_${end}_end]
}

proc delay_early_ends {tolerance} {
  return [delay_early routed_end_lags end_clock_driver $tolerance]
}

# AXI_CLK AGAINST CLK
# An early axi_clk gets buffers at its port; the first takes the tree's load off the port's
# driver, so the step is learnt from the second.
proc delay_early_axi_clk {tolerance} {
  set master $::env(ACL_TOP_CLOCK_DRIVER)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
  set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
  set added 0
  set step ""
  for {set round 0} {$round < 4} {incr round} {
    set lead [axi_clk_lead]
    if {$lead <= $tolerance} break
    set count [expr {$step eq "" ? 1 : int(floor(($lead + $tolerance) / $step))}]
    if {$count < 1} break
    set net [get_nets [[[$block findBTerm axi_clk] getNet] getName]]
    routed_change {
      for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell $master -net $net -location $location \
          -buffer_name axi_clk_routed_delay_[incr ::routed_delays]
      }
    }
    incr added $count
    set after [axi_clk_lead]
    puts [format "clock_rebalance: %d buffers at the axi_clk port, axi_clk %+.1f ps ahead of clk (was %+.1f)" $count $after $lead]
    if {$round > 0} {
      set step [expr {($lead - $after) / $count}]
      if {$step < 1.0} {
        puts [format "clock_rebalance: axi_clk moved %+.1f ps a buffer, balance ends" $step]
        break
      }
    }
  }
  return $added
}
