source $::env(ACL_TOP_FLOW)/clock_tree.tcl
source $::env(ACL_TOP_FLOW)/reports.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set driver_master $::env(ACL_TOP_CLOCK_DRIVER)
set tolerance $::env(ACL_TOP_CLOCK_TOLERANCE)
set reach [expr {round($::env(ACL_TOP_CLOCK_REACH) * $dbu)}]

# PROPAGATED CLOCKS
# axi_clk is a generated clock of the clk port, and no path inside the block leads from that
# port to the axi_clk pin, so the timer warns once clocks are propagated (STA-1062). The
# source latency at a port is zero either way, so the warning is dropped.
suppress_message STA 1062
set ::register_gates_built [register_gates]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Connects each driver to its nearest tree net within reach, and returns the nets within
# reach of each, nearest first, as {distance net pin}.
proc connect_nearest {drivers nets reach} {
  set candidates {}
  dict for {name entry} $drivers {
    set driver [lindex $entry 0]
    lassign [$driver getLocation] x y
    set near {}
    foreach net $nets {
      set nearest [nearest_pin $x $y $net $driver]
      if {[llength $nearest] && [lindex $nearest 0] <= $reach} {
        lappend near [list [lindex $nearest 0] $net [lindex $nearest 1]]
      }
    }
    if {![llength $near]} {
      error "after_cts: no clock tree net within reach of $name"
    }
    set near [lsort -integer -index 0 $near]
    set input [$driver findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [lindex $near 0 1]
    dict set candidates $name $near
  }
  estimate_parasitics -placement
  return $candidates
}

# Connects each driver to the candidate net that brings its probe pin nearest its target, in
# ps at the slow corner, and returns the misses. A net's arrival plus the stage from the nearest
# net predicts the probe's arrival; the wire to each net differs, so up to twelve nets are tried,
# all drivers at once, and the nearest to the target is kept. Each try picks the untried net
# whose prediction, corrected by the mean error of the driver's earlier tries, lies nearest the
# target. Ranked once on the bare prediction, the twelve tries of run T10's west channel end all
# came 97 to 153 ps late, since the prediction ran about 100 ps early on every net, and the
# earlier nets of the tree near the column were never tried.
proc choose_taps {drivers targets candidates} {
  set predicted {}
  set errors {}
  dict for {name entry} $drivers {
    set probe [lindex $entry 1]
    set near [dict get $candidates $name]
    set stage [expr {[pin_arrival $probe slow] - [pin_arrival [sta_pin [lindex $near 0 2]] slow]}]
    set nets {}
    foreach candidate $near {
      set arrival [pin_arrival [sta_pin [lindex $candidate 2]] slow]
      if {$arrival eq ""} continue
      dict set nets [lindex $candidate 1] [expr {$arrival + $stage}]
    }
    dict set predicted $name $nets
    dict set errors $name {}
  }

  set chosen {}
  for {set k 0} {$k < 12} {incr k} {
    set tried {}
    dict for {name entry} $drivers {
      set nets [dict get $predicted $name]
      if {![dict size $nets]} continue
      set error_list [dict get $errors $name]
      set bias [expr {[llength $error_list] ? [tcl::mathop::+ {*}$error_list] / [llength $error_list] : 0.0}]
      set target [dict get $targets $name]
      set best ""
      dict for {net arrival} $nets {
        set distance [expr {abs($arrival + $bias - $target)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net $arrival]
        }
      }
      dict set tried $name [lrange $best 1 2]
      dict unset nets [lindex $best 1]
      dict set predicted $name $nets
      set input [[lindex $entry 0] findITerm A]
      $input disconnect
      $input connect [lindex $best 1]
    }
    if {![dict size $tried]} break
    estimate_parasitics -placement
    dict for {name pick} $tried {
      lassign [dict get $drivers $name] driver probe
      set arrival [pin_arrival $probe slow]
      set miss [expr {$arrival - [dict get $targets $name]}]
      dict lappend errors $name [expr {$arrival - [lindex $pick 1]}]
      if {[dict size $drivers] == 1} {
        puts [format "choose_taps: %s on %s, %+.1f ps on its target (predicted %+.1f)" $name \
          [[[$driver findITerm A] getNet] getName] $miss [expr {[lindex $pick 1] - [dict get $targets $name]}]]
      }
      if {![dict exists $chosen $name] || abs($miss) < abs([lindex [dict get $chosen $name] 0])} {
        dict set chosen $name [list $miss [[$driver findITerm A] getNet]]
      }
    }
  }
  dict for {name entry} $drivers {
    set input [[lindex $entry 0] findITerm A]
    $input disconnect
    $input connect [lindex [dict get $chosen $name] 1]
  }
  estimate_parasitics -placement
  return [dict map {name pick} $chosen {lindex $pick 0}]
}

# REGISTER NET SPLITS
# The tree builder ends each branch in one net to all its leaf buffers, and its repair of long
# clock wires leaves register nets of over 100 um. Where a register's clock slew passes the
# limit, the registers far from the net's driver are split off in groups of near ones, each
# behind a buffer at its centre.
set slew_limit $::env(ACL_TOP_CLOCK_SLEW)
set group_span [expr {round($::env(ACL_TOP_CLOCK_GROUP) * $dbu)}]
set splits 0
foreach net [nets_below [[$block findBTerm clk] getNet]] {
  set pins [register_pins $net]
  set over 0
  foreach iterm $pins {
    if {[get_property [sta_pin $iterm] slew_max] > $slew_limit} {
      set over 1
      break
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {!$over || $driver eq ""} continue

  lassign [$driver getAvgXY] - x0 y0
  set loads {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] - x y
    lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $iterm]
  }
  set loads [lsort -integer -decreasing -index 0 $loads]
  while {[llength $loads] && [lindex $loads 0 0] > $group_span} {
    lassign [lindex $loads 0] - sx sy
    set group {}
    set rest {}
    foreach load $loads {
      lassign $load - x y iterm
      if {abs($x - $sx) + abs($y - $sy) <= $group_span} {
        lappend group $iterm
      } else {
        lappend rest $load
      }
    }
    split_loads $net $group $driver_master [regsub -all {[^A-Za-z0-9_]} [$net getName] _]_split_[incr splits]
    set loads $rest
  }
}
detailed_placement
estimate_parasitics -placement
puts "after_cts: $splits buffers split register nets over $slew_limit ps"

# UNIT BALANCE
# Each clock gate and each buffer that drives registers is a unit, clocked at the mean of its
# registers at the slow corner. The tree builder leaves them from 130 ps ahead of the register
# mean to 130 ps behind it, because a branch's leaf buffers hang on one net of up to 90 um.
# A late unit first loses its trim buffers, else it is tapped on the earlier trunk net of its
# own tree that brings it nearest the mean. An early unit gets up to three trim buffers a
# round, because a trim's delay differs far more between the corners than the tree's, and
# the next round must see where it landed. Gates go first, since a gate carries its leaves
# along.
proc unit_head {inst} {
  set trims [unit_trims $inst]
  return [expr {[llength $trims] ? [[lindex $trims end] findITerm A] : [clock_input $inst]}]
}

# The trunk nets of the tree that a pin hangs on: the port's or a gate's, up to its leaves.
proc trunk_nets {pin} {
  set net [$pin getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  set trunk {}
  foreach below [nets_below $net 0] {
    set driver [net_driver $below]
    if {$driver ne "" && [string match *_unit_trim_* [$driver getName]]} continue
    if {[llength [clock_children $below]]} {
      lappend trunk $below
    }
  }
  return $trunk
}

# Target of a unit at the slow corner: the register mean, less the lead of the channel end or
# of the result registers that it clocks.
proc unit_target {unit mean} {
  set name [$unit getName]
  foreach leads [list $::unit_leads $::unit_aims] {
    if {[dict exists $leads $name]} {
      return [expr {$mean - [dict get $leads $name]}]
    }
  }
  return $mean
}

# The units that the balance moves: all but the channel ends' leaf buffers, which keep their
# feed and are set by its tap alone (CHANNEL-END FEEDS).
proc balanced_units {kind} {
  return [lmap unit [clock_units $kind] {
    if {[dict exists $::unit_leads [$unit getName]]} continue
    set unit
  }]
}

proc balance_units {kind reach {late_too 1} {rounds 4}} {
  set step $::env(ACL_TOP_GATE_TRIM_STEP)
  set taps 0
  set trims 0
  for {set round 0} {$round < $rounds} {incr round} {
    set target [mean_clock_arrival clk slow]
    set late {}
    set early {}
    foreach unit [balanced_units $kind] {
      set arrival [unit_arrival $unit]
      if {$arrival eq ""} continue
      set miss [expr {$arrival - [unit_target $unit $target]}]
      if {$miss > $step / 2.0} {
        if {$late_too} { lappend late [list $unit $miss $arrival] }
      } elseif {$miss < -$step / 2.0} {
        lappend early [list $unit $miss]
      }
    }
    if {![llength $late] && ![llength $early]} break

    # No unit may be tapped below one that moves in the same round.
    set below {}
    foreach entry $late {
      foreach net [nets_below [clock_output [lindex $entry 0]]] {
        dict set below $net 1
      }
    }
    set changed 0
    foreach entry $late {
      lassign $entry unit miss arrival
      set unit_trims [unit_trims $unit]
      if {[llength $unit_trims]} {
        set count [expr {min([llength $unit_trims], max(1, int(round($miss / $step))))}]
        foreach trim [lrange $unit_trims 0 [expr {$count - 1}]] {
          undo_delay $trim
          incr trims -1
        }
        incr changed
        continue
      }
      set head [unit_head $unit]
      set stage [expr {$arrival - [pin_arrival [sta_pin $head] slow]}]
      lassign [$head getAvgXY] - x y
      set best {}
      foreach net [trunk_nets $head] {
        if {[dict exists $below $net] || $net eq [$head getNet]} continue
        if {[string match {clk_*_end_net} [$net getName]] || [string match {clk_*_feed_*_net} [$net getName]]} continue
        set nearest [nearest_pin $x $y $net $unit]
        if {![llength $nearest] || [lindex $nearest 0] > $reach} continue
        set tap [pin_arrival [sta_pin [lindex $nearest 1]] slow]
        if {$tap eq ""} continue
        set predicted [expr {abs($tap + $stage - [unit_target $unit $target])}]
        if {![llength $best] || $predicted < [lindex $best 0]} {
          set best [list $predicted $net]
        }
      }
      if {![llength $best] || [lindex $best 0] > $miss - $step / 2.0} continue
      $head disconnect
      $head connect [lindex $best 1]
      incr taps
      incr changed
    }
    foreach entry $early {
      lassign $entry unit miss
      set count [expr {min(3, max(1, int(round(-$miss / $step))))}]
      set name [regsub -all {[^A-Za-z0-9_]} [$unit getName] _]
      for {set k 0} {$k < $count} {incr k} {
        delay_pin [clock_input $unit] $::env(ACL_TOP_CLOCK_TRIM) ${name}_unit_trim_[incr ::unit_trim_count]
        incr trims
      }
      incr changed
    }
    detailed_placement
    estimate_parasitics -placement
    if {!$changed} break
  }
  set worst 0.0
  set target [mean_clock_arrival clk slow]
  foreach unit [balanced_units $kind] {
    set arrival [unit_arrival $unit]
    if {$arrival ne "" && abs($arrival - [unit_target $unit $target]) > abs($worst)} {
      set worst [expr {$arrival - [unit_target $unit $target]}]
    }
  }
  puts [format "after_cts: %s balanced with %d taps and %+d trim buffers, worst %+.1f ps on the mean" \
    $kind $taps $trims $worst]
}
# CHANNEL-END FEEDS
# The through-bus registers at the two ends of the middle channel lie 200 to 270 um from the
# column. The tree builder reached the west end over unbuffered wires of up to 160 um from a
# branch point in the column's north half, and its registers came about 130 ps after the mean
# at the fast corner. Each end's leaf buffers hang instead on a driver of their own at the end's
# centre, fed along the channel over repeaters from the tree net near the column that brings them
# nearest the mean. The first-stage registers at the west end lead the mean by
# ACL_TOP_INPUT_END_LEAD, inside the port-skew window, so that the through-bus inputs need less
# hold delay in the crowded end. The unit balance leaves these leaf buffers alone: in T5j4's
# tree it had tapped the west end's leaves onto the column's tree and given every end leaf
# three trim buffers, so that the ends came 60 to 120 ps after the register mean at SS, and
# the west end's clock parted from the east end's 151 ps after the port, which with the derate
# put the stage path's launch 125 ps after its capture.
source $::env(ACL_TOP_FLOW)/geometry.tcl
lassign [acl_top_middle_channel] channel_y0 channel_y1
lassign [acl_top_column] column_x0 - column_x1 -
set die_width [acl_top_um [[$block getDieArea] dx]]
set middle [expr {round(($channel_y0 + $channel_y1) / 2.0 * $dbu)}]
set centre [expr {round(($column_x0 + $column_x1) / 2.0 * $dbu)}]
set span [expr {$::env(ACL_TOP_CLOCK_SPAN) * $dbu}]
set candidates [tree_nets clk]
set feeds {}
set end_leads {}
set fed 0
set ::unit_leads {}
foreach {end lead x0 x1} [list west $::env(ACL_TOP_INPUT_END_LEAD) 0.0 $::acl_top_bus_end \
    east 0.0 [expr {$die_width - $::acl_top_bus_end}] $die_width] {
  set units {}
  set probe ""
  foreach unit [clock_units leaves] {
    # Only leaves of the ungated tree: in run T11 a leaf of the result registers' gated tree,
    # whose registers stand in the east end, went onto the end's feed.
    if {[lsearch -exact $candidates [[clock_input $unit] getNet]] < 0} continue
    set pins {}
    foreach net [nets_below [clock_output $unit] 0] {
      lappend pins {*}[register_pins $net]
    }
    set inside 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] - x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      if {$x >= $x0 && $x <= $x1 && $y >= $channel_y0 && $y <= $channel_y1} {
        incr inside
      }
    }
    if {[llength $pins] && $inside * 2 > [llength $pins]} {
      lappend units $unit
      dict set ::unit_leads [$unit getName] $lead
      if {$probe eq ""} {
        set probe [sta_pin [lindex $pins 0]]
      }
    }
  }
  if {![llength $units]} {
    error "after_cts: no leaf buffer clocks the $end end of the middle channel"
  }

  set end_x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ACL_TOP_CLOCK_BRANCH)] clk_${end}_end]
  $driver setLocation $end_x $middle
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_${end}_end_net]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach unit $units {
    set input [clock_input $unit]
    $input disconnect
    $input connect $net
  }

  set count [expr {int(ceil(abs($end_x - $centre) / $span))}]
  set input [$driver findITerm A]
  for {set k [expr {$count - 1}]} {$k >= 0} {incr k -1} {
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $driver_master] clk_${end}_feed_$k]
    $repeater setLocation [expr {round($centre + ($end_x - $centre) * $k / double($count))}] $middle
    $repeater setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_${end}_feed_${k}_net]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    $input connect $net
    set input [$repeater findITerm A]
  }
  dict set feeds $end [list $repeater $probe]
  dict set end_leads $end $lead
  incr fed [llength $units]
}
detailed_placement
estimate_parasitics -placement
set end_candidates [connect_nearest $feeds $candidates $reach]
puts "after_cts: $fed leaf buffers moved onto the channel-end feeds"

# RESULT REGISTERS
# The result registers drive the res_* ports, whose budgets count from the register nearest the
# clk mean. Aimed at the mean in run T13, they came 24 to 37 ps after it once extracted, where
# sign-off met res_rule[2] by 25.8 ps and flat timing, whose mean the engines' registers draw
# about 50 ps earlier, missed it by 24.8 ps. Each unit whose registers are mostly result
# registers is aimed ACL_TOP_RESULT_CLOCK_LEAD ahead of the mean; the paths into them met
# sign-off by 59.7 ps or more in T13.
set ::unit_aims {}
foreach kind {gates leaves} {
  foreach unit [clock_units $kind] {
    set pins {}
    foreach net [nets_below [clock_output $unit] 0] {
      lappend pins {*}[register_pins $net]
    }
    set results [llength [lsearch -all -glob [lmap iterm $pins {[$iterm getInst] getName}] \
      $::env(ACL_TOP_RESULT_REGISTERS)]]
    if {[llength $pins] && $results * 2 > [llength $pins]} {
      dict set ::unit_aims [$unit getName] $::env(ACL_TOP_RESULT_CLOCK_LEAD)
    }
  }
}
if {![dict size $::unit_aims]} {
  error "after_cts: no clock gate or leaf buffer clocks mostly result registers"
}
puts "after_cts: [dict size $::unit_aims] units of the result registers aimed\
  $::env(ACL_TOP_RESULT_CLOCK_LEAD) ps ahead of the mean"

set ::unit_trim_count 0
balance_units gates $reach
balance_units leaves $reach

# The ends are tapped once the balance has settled the mean, ACL_TOP_END_ROUTE_MARGIN ahead of
# their targets: on the router's parasitics the top's tree comes later, and that stage can only
# add delay in front of an end's driver (clock_rebalance.tcl). The west end is tapped first, and
# the east end, which captures the through-bus stage path that the west end launches, is not
# tapped earlier than the west end came plus its lead: in run T7 the west end stayed 100.3 ps
# late on its target while the east end met its own, and the stage path's capture came 183 ps
# before its launch at global route.
set mean [mean_clock_arrival clk slow]
set west_miss [dict get [choose_taps [dict create west [dict get $feeds west]] \
  [dict create west [expr {$mean - [dict get $end_leads west] - $::env(ACL_TOP_END_ROUTE_MARGIN)}]] \
  $end_candidates] west]
set east_target [expr {$mean - [dict get $end_leads east] - $::env(ACL_TOP_END_ROUTE_MARGIN) + max(0.0, $west_miss)}]
set east_miss [dict get [choose_taps [dict create east [dict get $feeds east]] [dict create east $east_target] \
  $end_candidates] east]
puts [format "after_cts: west end of the middle channel fed from the column, %+.1f ps on its target" $west_miss]
puts [format "after_cts: east end of the middle channel fed from the column, %+.1f ps on its target (%+.1f ps for the west end)" \
  $east_miss [expr {max(0.0, $west_miss)}]]

# MACRO CLOCK DRIVERS
# Every engine and SRAM clock pin gets a buffer of its own at the pin.
set engines {}
set srams {}
foreach iterm $::macro_clock_pins {
  set inst [$iterm getInst]
  set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_clock
  set driver [clock_driver $name $driver_master $iterm]
  if {[[$inst getMaster] getName] eq "field_engine"} {
    dict set engines $name [list $driver [sta_pin $iterm]]
  } else {
    dict set srams $name [list $driver [sta_pin $iterm] [[$inst getMaster] getName]]
  }
}
if {[dict size $engines] != 4} {
  error "after_cts: [dict size $engines] engine clock pins, expected four"
}

# ENGINE LINES
# An engine's registers must see the clock when the top's registers do, so its pin leads the
# top's register mean by the engine's own insertion delay, which is more than most of the
# top's tree. Each engine pin is fed from the clk port over a line of its own: a branch buffer
# at the port, then repeaters down the column's middle and across the channel, and the
# engine's driver at the pin. Every line has as many repeaters as the longest needs, so that
# the four stay together at both corners, which a line of long wires would not.
set port_net [[$block findBTerm clk] getNet]
set branch [delay_net $port_net $::env(ACL_TOP_CLOCK_BRANCH) clk_engines \
  [lmap iterm [$port_net getITerms] {$iterm getInst}]]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set x0 [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set y0 [$port_box yMin]
set span [expr {$::env(ACL_TOP_CLOCK_SPAN) * $dbu}]
set longest 0
dict for {name entry} $engines {
  lassign [[[lindex $entry 0] findITerm A] getAvgXY] - x y
  set longest [expr {max($longest, abs($x - $x0) + abs($y0 - $y))}]
}
set repeaters [expr {max(0, int(ceil($longest / $span)) - 1)}]
dict for {name entry} $engines {
  set input [[lindex $entry 0] findITerm A]
  lassign [$input getAvgXY] - x y
  set down [expr {abs($y0 - $y)}]
  set length [expr {$down + abs($x - $x0)}]
  set net [[$branch findITerm Y] getNet]
  for {set k 1} {$k <= $repeaters} {incr k} {
    set along [expr {$k * $length / ($repeaters + 1.0)}]
    if {$along <= $down} {
      set point [list $x0 [expr {$y0 + ($y < $y0 ? -1 : 1) * $along}]]
    } else {
      set point [list [expr {$x0 + ($x < $x0 ? -1 : 1) * ($along - $down)}] $y]
    }
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $driver_master] ${name}_line_$k]
    $repeater setLocation {*}[lmap value $point {expr {round($value)}}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_line_${k}_net]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
  }
  $input connect $net
}
detailed_placement
estimate_parasitics -placement

# Lateness of an engine's registers on the top's register mean, at the slow corner.
proc engine_lag {entry mean} {
  set slew [get_property [lindex $entry 1] slew_max]
  set insertion [view_clock_tree_delay $::env(ACL_TOP_ENGINE_SLOW_LIB) clk $slew]
  return [expr {[pin_arrival [lindex $entry 1] slow] + $insertion - $mean}]
}

proc engine_lags {engines} {
  set mean [mean_clock_arrival clk slow]
  return [dict map {name entry} $engines {engine_lag $entry $mean}]
}

# TREE HELD BACK
# Where the engines' registers still come later than the top's, the rest of the tree is held
# back behind buffers at the port until the top's registers are the later ones. One buffer
# gives the step, and the rest go in at once.
proc hold_back {engines port_net branch master tolerance} {
  set step ""
  for {set round 0} {$round < 8} {incr round} {
    set worst [tcl::mathfunc::max {*}[dict values [engine_lags $engines]]]
    if {$worst <= $tolerance} break
    set count [expr {$step eq "" ? 1 : max(1, int(ceil($worst / $step)))}]
    if {$::held + $count > 48} {
      error [format "after_cts: the engines' registers are still %.1f ps later than the top's" $worst]
    }
    for {set k 0} {$k < $count} {incr k} {
      delay_net $port_net $master clk_hold_back_$::held [list $branch]
      incr ::held
    }
    detailed_placement
    estimate_parasitics -placement
    set after [tcl::mathfunc::max {*}[dict values [engine_lags $engines]]]
    set step [expr {max(1.0, ($worst - $after) / $count)}]
  }
}

# ENGINE TRIMS
# An engine that is early gets trim buffers in front of its driver, until it lies within half
# a trim buffer's delay of the top's mean. One buffer gives the step, and the rest go in at
# once.
proc trim_engines {engines} {
  set trims 0
  set steps [dict map {name entry} $engines {expr 15.0}]
  for {set round 0} {$round < 4} {incr round} {
    set lags [engine_lags $engines]
    set added {}
    dict for {name entry} $engines {
      set lag [dict get $lags $name]
      set step [dict get $steps $name]
      if {$lag >= -$step / 2.0} continue
      set count [expr {$round == 0 ? 1 : max(1, int(round(-$lag / $step)))}]
      set driver [lindex $entry 0]
      for {set k 0} {$k < $count} {incr k} {
        delay_pin [$driver findITerm A] $::env(ACL_TOP_CLOCK_TRIM) ${name}_trim_[incr ::engine_trims]
        incr trims
      }
      dict set added $name [list $count $lag]
    }
    if {![dict size $added]} break
    detailed_placement
    estimate_parasitics -placement
    set lags [engine_lags $engines]
    dict for {name change} $added {
      lassign $change count lag
      dict set steps $name [expr {max(1.0, ([dict get $lags $name] - $lag) / $count)}]
    }
  }
  dict for {name lag} [engine_lags $engines] {
    puts [format "after_cts: %s registers %+.1f ps on the top's mean" $name $lag]
  }
  return $trims
}

# Legalizing the trims can leave an engine late again, so both are repeated until it is not.
set ::held 0
set ::engine_trims 0
for {set pass 0} {$pass < 3} {incr pass} {
  hold_back $engines $port_net $branch $driver_master $tolerance
  trim_engines $engines
  if {[tcl::mathfunc::max {*}[dict values [engine_lags $engines]]] <= $tolerance} break
}
puts "after_cts: $repeaters repeaters on each engine line, $::held buffers hold the top back, $::engine_trims trim the engines"

# SRAM TAPS
# An SRAM leads the registers by a fixed amount for its kind, and is tapped on the tree net
# within reach that brings it nearest that. A net between trim buffers is no tap: in run T12
# each action SRAM's driver hung on the net after the first of a leaf's five trims (BUFx2),
# whose 35 um wire to the SRAM put that leaf's registers, header port registers among them,
# 104.7 and 115.5 ps after the register mean at SS.
proc sram_targets {srams} {
  set mean [mean_clock_arrival clk slow]
  set targets {}
  dict for {name entry} $srams {
    dict set targets $name [expr {$mean - [dict get $::env(ACL_TOP_SRAM_CLOCK_LEAD) [lindex $entry 2]]}]
  }
  return $targets
}
set candidates [connect_nearest $srams [lmap net [tree_nets clk] {
  set driver [net_driver $net]
  if {$driver ne "" && [string match *_unit_trim_* [$driver getName]]} continue
  set net
}] $reach]
choose_taps $srams [sram_targets $srams] $candidates
check_trim_loads after_cts

# AXI_CLK AGAINST CLK
# Paths between the two clocks have one clk period, so both trees must have the same mean
# arrival at the slow corner. The earlier one gets buffers at its port, two to learn the step
# and the rest at once, then trim buffers one at a time while they bring it nearer.
proc clock_difference {} {
  return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
}
proc balance_stages {port master count first} {
  set block [ord::get_db_block]
  set added {}
  for {set k 0} {$k < $count} {incr k} {
    lappend added [delay_net [[$block findBTerm $port] getNet] $master ${port}_balance_[expr {$first + $k}] {}]
  }
  estimate_parasitics -placement
  return $added
}
set balance 0
set difference [clock_difference]
if {abs($difference) > $tolerance} {
  # The first buffer also takes the tree's load off the port's driver, so only the second
  # gives the step.
  set port [expr {$difference > 0 ? "axi_clk" : "clk"}]
  balance_stages $port $driver_master 1 $balance
  incr balance
  set middle [clock_difference]
  balance_stages $port $driver_master 1 $balance
  incr balance
  set after [clock_difference]
  set step [expr {max(1.0, abs($middle - $after))}]
  set count [expr {int(floor(abs($after) / $step + 0.5))}]
  if {$count > 0 && $after * $difference > 0} {
    balance_stages $port $driver_master $count $balance
    incr balance $count
    detailed_placement
    estimate_parasitics -placement
    set after [clock_difference]
  }
  set difference $after
}
while {abs($difference) > $tolerance && $balance < 64} {
  set port [expr {$difference > 0 ? "axi_clk" : "clk"}]
  set added [balance_stages $port $::env(ACL_TOP_CLOCK_TRIM) 1 $balance]
  set after [clock_difference]
  if {abs($after) >= abs($difference)} {
    undo_delay [lindex $added 0]
    estimate_parasitics -placement
    break
  }
  incr balance
  set difference $after
}
puts [format "after_cts: %d buffers balance axi_clk against clk, %+.1f ps apart" $balance $difference]

# EARLY LEAVES
# The ends' taps, the SRAMs' taps, the engine lines and the hold-back at the port come after
# the unit balance. In run T6b a leaf buffer was 266 ps ahead of the register mean on the final
# tree (clkbuf_leaf_44_clk_regs, tapped on the macro tree's clknet_leaf_3_clk, which clocks the
# priority encoder's second stage), and 346 ps at global route, where the encoder's paths
# missed setup by 75.4 ps. Early leaves get trim buffers once more; late ones keep their taps,
# since a new tap would move units that the balances above have settled.
balance_units leaves $reach 0 6

# LEGALIZE
detailed_placement
estimate_parasitics -placement
report_clock_tree_figures 4_clocks

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now, so the constraints
# are read again before timing is repaired.
source $::env(ACL_TOP_ROOT)/constraints/acl_top/flow.sdc
set_propagated_clock [all_clocks]
source $::env(COMMON_FLOW)/constraint_check.tcl
check_constraints cts

# TIMING REPAIR
# Setup and hold at both corners, with the flow's margins. Hold is repaired with the kit's delay
# cells, which the platform's dont-use list bars along with the other *xp* cells: with buffers
# alone the through-bus inputs took over 6,000 of them and repair stopped (RSZ-0060). They are
# barred again at once, so that no later repair puts one on a long wire as a buffer.
proc repair_hold {} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing_helper -hold
  set_dont_use $delay_cells
}

estimate_parasitics -placement
repair_timing_helper -setup
repair_hold
detailed_placement
estimate_parasitics -placement

# CLOCK GATES
# The tree builder puts the clock gates about 300 ps ahead of the registers behind them, so an
# enable decoded from registers has well under a period. Where an enable still misses its check
# after repair (the label table's 32 gates, by up to 88 ps), trim buffers in front of the gate's
# clock pin move the gate and its registers later by the miss. The registers' own paths are
# repaired again below.
set skewed 0
foreach pin [get_pins -hierarchical */ENA] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack >= 0.0} continue
  set gate [sta::sta_to_db_inst [$pin instance]]
  set name [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]
  set count [expr {int(ceil(-$slack / $::env(ACL_TOP_GATE_TRIM_STEP)))}]
  for {set k 0} {$k < $count} {incr k} {
    delay_pin [$gate findITerm CLK] $::env(ACL_TOP_CLOCK_TRIM) ${name}_skew_$k
    incr skewed
  }
}
puts "after_cts: $skewed trim buffers skew clock gates whose enables missed"

# Legalizing the repair can leave a few hold misses, so hold is repaired once more after it.
if {$skewed} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper -setup
  repair_hold
  detailed_placement
  estimate_parasitics -placement
}
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack 4_cts
report_clock_tree_figures 4_clocks_repaired
check_register_gates $::register_gates_built after_cts
