# CLOCK BALANCE ON THE ROUTER'S PARASITICS
# The tree stage balances the top's register tree, the engine lines and axi_clk on the placement
# estimate. On the router's parasitics the register tree comes about 60 ps later, and the engine
# lines and axi_clk's tree do not (runs T5f, T5g and T5j): the engines' registers then lead the
# top's by 55 to 73 ps and axi_clk's by 65 ps, and the channel ends, whose feeds detour over the
# engines, trail. These steps take buffers out of the tree, or add them at the axi_clk port,
# inside an incremental route, and measure again on the router's parasitics after each change.
# A buffer is taken out by moving its loads onto its input net and disconnecting it, and is
# destroyed only after the stage's last timing (drop_bypassed): buffers destroyed through the
# database in a session on the router's parasitics left the estimator inconsistent (EST-0104,
# runs T5g to T5i), and the resizer's remove_buffers crashed in the router when it destroyed the
# merged net (signal 11 in GlobalRouter::removeNet, run T5j).
set ::bypassed {}

# Lateness of each engine's registers on the top's register mean at the slow corner, in ps.
proc routed_engine_lags {} {
  set mean [mean_clock_arrival clk slow]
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

proc latest_engine {} {
  return [tcl::mathfunc::max {*}[dict values [routed_engine_lags]]]
}

# axi_clk's register mean ahead of clk's, in ps at the slow corner (positive: axi_clk early).
proc axi_clk_lead {} {
  return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
}

# Runs a change of the tree inside an incremental route, then prices the wires on the router's
# parasitics again.
proc routed_change {script} {
  global_route -start_incremental
  uplevel 1 $script
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Takes named buffers out: each one's loads move onto its input net, and its pins are left
# unconnected until drop_bypassed.
proc remove_named_buffers {names} {
  set block [ord::get_db_block]
  set insts {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock_rebalance: buffer $name not found"
    }
    lappend insts $inst
  }
  routed_change {
    foreach inst $insts {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
      }
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      lappend ::bypassed [list $inst $output]
    }
  }
}

# Destroys the buffers taken out and their nets, once the router's parasitics are no longer read.
proc drop_bypassed {} {
  foreach entry $::bypassed {
    lassign $entry inst net
    odb::dbInst_destroy $inst
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  puts "clock_rebalance: [llength $::bypassed] buffers taken out of the clock trees destroyed"
  set ::bypassed {}
}

# Buffers of a name pattern that are still connected, nearest the port first (delay_net puts
# each new one at the port).
proc named_buffers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst findITerm A] getNet] ne "NULL"} {
      lappend found [list [regsub -all {[^0-9]} [$inst getName] ""] [$inst getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 -decreasing $found] {lindex $entry 1}]
}

# HOLD-BACK
# The tree stage holds the top's register tree back behind clk_hold_back_* buffers at the port
# until the engines' registers are not later than the top's. Where the router's parasitics leave
# the engines early, buffers come out again: one gives the step, then as many as keep the latest
# engine within the tolerance.
proc release_hold_back {tolerance} {
  set released 0
  set step ""
  for {set round 0} {$round < 3} {incr round} {
    set chain [named_buffers clk_hold_back_*]
    set worst [latest_engine]
    set count [expr {$step eq "" ? 1 : int(floor(($tolerance - $worst) / $step))}]
    set count [expr {min($count, [llength $chain])}]
    if {$worst >= -$tolerance || $count < 1} break
    remove_named_buffers [lrange $chain 0 [expr {$count - 1}]]
    incr released $count
    set after [latest_engine]
    puts [format "clock_rebalance: %d hold-back buffers out, latest engine %+.1f ps on the top's mean (was %+.1f)" \
      $count $after $worst]
    set step [expr {max(1.0, ($after - $worst) / $count)}]
  }
  return $released
}

# AXI_CLK AGAINST CLK
# An early axi_clk gets buffers at its port (the first takes the tree's load off the port's
# driver, so the second gives the step); a late one loses the tree stage's axi_clk_balance_*
# buffers.
proc rebalance_axi_clk {tolerance} {
  set changed 0
  set step ""
  for {set round 0} {$round < 4} {incr round} {
    set lead [axi_clk_lead]
    if {abs($lead) <= $tolerance} break
    if {$step eq ""} {
      set count 1
    } else {
      set count [expr {int(floor(abs($lead) / $step + 0.5))}]
      if {$count < 1} break
    }
    if {$lead > 0} {
      set block [ord::get_db_block]
      set net [get_nets [[[$block findBTerm axi_clk] getNet] getName]]
      set units [$block getDbUnitsPerMicron]
      set box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
      set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
      routed_change {
        for {set k 0} {$k < $count} {incr k} {
          insert_buffer -buffer_cell $::env(ACL_TOP_CLOCK_DRIVER) -net $net \
            -location $location \
            -buffer_name axi_clk_routed_balance_[incr ::axi_routed_balance]
        }
      }
    } else {
      set chain [named_buffers axi_clk_balance_*]
      set count [expr {min($count, [llength $chain])}]
      if {$count < 1} break
      remove_named_buffers [lrange $chain 0 [expr {$count - 1}]]
    }
    incr changed $count
    set after [axi_clk_lead]
    puts [format "clock_rebalance: %d buffers %s, axi_clk %+.1f ps ahead of clk (was %+.1f)" $count \
      [expr {$lead > 0 ? "added at the axi_clk port" : "taken out of axi_clk's balance"}] $after $lead]
    # The first added buffer moves the tree by less than the others, so the step is learnt
    # from the second change.
    if {$round > 0 || $lead < 0} {
      set step [expr {max(1.0, abs($lead - $after) / $count)}]
    }
  }
  return $changed
}

# LATE UNITS
# A unit that trails its target by more than half a trim step loses trim buffers, as many as
# its lateness asks. The first-stage registers at the west end of the middle channel, below
# clk_west_end, lead the mean by ACL_TOP_INPUT_END_LEAD (after_cts.tcl).
proc unit_lead {unit} {
  set pin [clock_input $unit]
  while {1} {
    set driver [net_driver [$pin getNet]]
    if {$driver eq ""} { return 0.0 }
    if {[$driver getName] eq "clk_west_end"} { return $::env(ACL_TOP_INPUT_END_LEAD) }
    set pin [clock_input $driver]
    if {$pin eq "NULL"} { return 0.0 }
  }
}

proc release_late_trims {} {
  set step $::env(ACL_TOP_GATE_TRIM_STEP)
  set released 0
  # Gates go first, since a gate carries its leaves along, and the leaves are read again after.
  foreach kind {gates leaves} {
    set mean [mean_clock_arrival clk slow]
    set names {}
    set units 0
    foreach unit [clock_units $kind] {
      set arrival [unit_arrival $unit]
      if {$arrival eq ""} continue
      set miss [expr {$arrival - ($mean - [unit_lead $unit])}]
      set trims [unit_trims $unit]
      if {$miss <= $step / 2.0 || ![llength $trims]} continue
      set count [expr {min([llength $trims], max(1, int(round($miss / $step))))}]
      lappend names {*}[lmap trim [lrange $trims 0 [expr {$count - 1}]] {$trim getName}]
      incr units
    }
    if {[llength $names]} {
      remove_named_buffers $names
    }
    puts "clock_rebalance: [llength $names] trim buffers out of $units late $kind"
    incr released [llength $names]
  }
  return $released
}
