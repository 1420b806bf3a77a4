# CHAIN ENDS ON THE UNGATED TREE
# A chain's first and last flops are port registers in shift mode, and sign-off holds their
# clock within the port-skew window. The stitch orders flops by clock net, so a chain can begin
# or end behind a clock gate: in run T11 a chain head in u_protocol_path.g_word[0] came 92.6 ps
# after the register mean at SS. Each end that is gated is swapped for the nearest flop of its
# chain on a clock net straight from a port, and the chain is stitched again in its new order.
proc scan_ungated {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc scan_nearest_ungated {members anchor skip} {
  lassign [$anchor getLocation] ax ay
  set best ""
  set best_distance ""
  foreach inst $members {
    if {$inst in $skip || ![scan_ungated $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc scan_restitch {members scan_in scan_out} {
  set driver [$scan_in getNet]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $driver
    set driver [[$inst findITerm QN] getNet]
  }
  $scan_out disconnect
  $scan_out connect $driver
}

# CHAIN ENDS BY THE SCAN_OUT PINS
# A chain's last flop drives its scan_out pin at the column's north edge in the functional mode
# too. In run T12 chain 2 ended at u_through_bus.data_out[260] in the middle channel's east
# end, about 360 um from scan_out[2]: the path took 343 ps over eight repeaters and, with the
# east end clocked after the register mean, missed flat timing at SS by 29.8 ps. Each chain
# ends instead on its ungated flop nearest its scan_out pin: the part of the chain from that
# flop on runs in reverse, so that one hop inside the chain changes and the others keep their
# length.
proc scan_nearest_to_pin {members bterm} {
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  for {set i 1} {$i < [llength $members]} {incr i} {
    set inst [lindex $members $i]
    if {![scan_ungated $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $i $distance]
    }
  }
  return $best
}

set block [ord::get_db_block]
set listing_file $::env(RESULTS_DIR)/scan_chains.txt
set input [open $listing_file]
set chains {}
while {[gets $input line] >= 0} {
  if {[regexp {^chain (\d+) (\d+) (\S+) (\S+)$} $line - k length in_port out_port]} {
    dict set chains $k [list $length $in_port $out_port {}]
  } elseif {[regexp {^  (\S+)$} $line - name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan_ends: $name in the chain listing is not in the design"
    }
    dict set chains $k [list $length $in_port $out_port [concat [lindex [dict get $chains $k] 3] [list $inst]]]
  } else {
    error "scan_ends: unparsed line in $listing_file: $line"
  }
}
close $input

set swapped 0
set reversed 0
set traded 0
set kept 0
set orders {}
dict for {k chain} $chains {
  lassign $chain length in_port out_port members
  if {[llength $members] != $length} {
    error "scan_ends: chain $k lists [llength $members] flops, its header $length"
  }

  set head [lindex $members 0]
  if {![scan_ungated $head]} {
    set first [scan_nearest_ungated $members $head {}]
    if {$first ne ""} {
      set members [linsert [lsearch -all -inline -not -exact $members $first] 0 $first]
      incr swapped
    }
  }
  set tail [lindex $members end]
  if {![scan_ungated $tail]} {
    set last [scan_nearest_ungated $members $tail [list [lindex $members 0]]]
    if {$last ne ""} {
      set members [concat [lsearch -all -inline -not -exact $members $last] [list $last]]
      incr swapped
    }
  }
  set nearest [scan_nearest_to_pin $members [$block findBTerm $out_port]]
  if {[llength $nearest] && [lindex $nearest 0] < [llength $members] - 1} {
    lassign $nearest index distance
    set old_end [lindex $members end]
    set members [concat [lrange $members 0 [expr {$index - 1}]] [lreverse [lrange $members $index end]]]
    incr reversed
    puts [format "scan_ends: chain %s ends on %s, %.1f um from %s, in place of %s" \
      $k [[lindex $members end] getName] [acl_top_um $distance] $out_port [$old_end getName]]
  }
  dict set orders $k [list $in_port $out_port $members]
}

# A chain whose every ungated flop lies farther than acl_top_scan_end_reach from its scan_out
# pin (in run T12 the through-bus chains 0 and 3, whose flops all stand in the channel's ends)
# takes the ungated flop on the same clock inside another chain that lies nearest the pin, if
# that one lies within the reach, as its last flop, and gives that chain its old last flop in
# the same place. The new hops run in
# shift mode only.
set taken {}
foreach k [dict keys $orders] {
  set members [lindex [dict get $orders $k] 2]
  set out_port [lindex [dict get $orders $k] 1]
  set box [[$block findBTerm $out_port] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set end_flop [lindex $members end]
  lassign [$end_flop getLocation] x y
  set end_distance [expr {abs($x - $px) + abs($y - $py)}]
  if {![scan_ungated $end_flop] || $end_distance <= [acl_top_dbu $::acl_top_scan_end_reach]} continue
  set best ""
  foreach j [dict keys $orders] {
    if {$j == $k} continue
    set others [lindex [dict get $orders $j] 2]
    for {set i 1} {$i < [llength $others] - 1} {incr i} {
      set inst [lindex $others $i]
      if {![scan_ungated $inst] || $inst in $taken} continue
      if {[[$inst findITerm CLK] getNet] ne [[$end_flop findITerm CLK] getNet]} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < [lindex $best 3]} {
        set best [list $j $i $inst $distance]
      }
    }
  }
  if {$best eq "" || [lindex $best 3] > [acl_top_dbu $::acl_top_scan_end_reach]} continue
  lassign $best j i inst distance
  dict set orders $j [lreplace [dict get $orders $j] 2 2 [lreplace [lindex [dict get $orders $j] 2] $i $i $end_flop]]
  dict set orders $k [lreplace [dict get $orders $k] 2 2 [lreplace $members end end $inst]]
  lappend taken $inst
  incr traded
  puts [format "scan_ends: chain %s takes %s from chain %s as its last flop, %.1f um from %s, in place of %s (%.1f um)" \
    $k [$inst getName] $j [acl_top_um $distance] $out_port [$end_flop getName] [acl_top_um $end_distance]]
}

# A chain with no ungated flop trades its gated end for the nearest ungated flop inside
# another chain, which takes the gated flop in its place. The hop is longer, and shift runs
# at 100 MHz.
foreach k [dict keys $orders] {
  foreach index {0 end} {
    set members [lindex [dict get $orders $k] 2]
    set end_flop [lindex $members $index]
    if {[scan_ungated $end_flop]} continue
    lassign [$end_flop getLocation] end_x end_y
    set best ""
    set best_distance ""
    foreach j [dict keys $orders] {
      if {$j == $k} continue
      set others [lindex [dict get $orders $j] 2]
      for {set i 1} {$i < [llength $others] - 1} {incr i} {
        set inst [lindex $others $i]
        if {![scan_ungated $inst]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $j $i $inst]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      puts "scan_ends: chain $k keeps a gated end, [$end_flop getName]: no ungated flop is free"
      incr kept
      continue
    }
    lassign $best j i inst
    dict set orders $j [lreplace [dict get $orders $j] 2 2 [lreplace [lindex [dict get $orders $j] 2] $i $i $end_flop]]
    dict set orders $k [lreplace [dict get $orders $k] 2 2 [lreplace $members $index $index $inst]]
    incr traded
    puts [format "scan_ends: chain %s takes %s from chain %s for its gated end %s, %.1f um away" \
      $k [$inst getName] $j [$end_flop getName] [acl_top_um $best_distance]]
  }
}

set output [open $listing_file w]
dict for {k order} $orders {
  lassign $order in_port out_port members
  scan_restitch $members [$block findBTerm $in_port] [$block findBTerm $out_port]
  puts $output "chain $k [llength $members] $in_port $out_port"
  foreach inst $members {
    puts $output "  [$inst getName]"
  }
}
close $output
puts "scan_ends: $swapped chain ends moved onto the ungated clock within their chain, $reversed chains end nearer their scan_out pin, $traded traded with another chain, $kept kept gated"
