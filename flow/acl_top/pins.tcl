source $::env(ACL_TOP_FLOW)/geometry.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set height [acl_top_um [$die dy]]
set middle [expr {$height / 2.0}]
lassign [acl_top_column] column_x0 - column_x1 -

# Ports of one name in index order, lowest first.
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list -1 $port]
    } elseif {[string first "$name\[" $port] == 0 && [regexp {\[([0-9]+)\]$} $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc ports_of {names} {
  set ports {}
  foreach name $names {
    lappend ports {*}[bus_bits $name]
  }
  return $ports
}

# Tracks of a layer between two coordinates, across the edge's direction.
proc tracks {layer low high} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set found {}
  set horizontal [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
  foreach position [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
    set position [acl_top_um $position]
    if {$position >= $low && $position <= $high} {
      lappend found $position
    }
  }
  return $found
}

# M6 tracks clear of the mesh via stacks, so that wires from the west and east pins run
# straight across the engines. The margin is one global-route gcell (0.57 um): a gcell that
# holds part of a stack has no M6 capacity left to the router, and wires from pins in such
# gcells detoured into their neighbours, which overflowed.
proc free_m6_tracks {low high} {
  set bands [acl_top_mesh_bands 0.6]
  return [lmap y [tracks M6 $low $high] {
    set blocked 0
    foreach band $bands {
      if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
        set blocked 1
        break
      }
    }
    if {$blocked} continue
    set y
  }]
}

# Puts the ports on evenly spread positions taken from the given tracks.
proc spread {ports positions layer edge} {
  set count [llength $ports]
  set available [llength $positions]
  if {$count > $available} {
    error "$count pins on $edge need more than $available tracks of $layer"
  }
  set die [[ord::get_db_block] getDieArea]
  set step [expr {double($available) / $count}]
  set placed {}
  for {set i 0} {$i < $count} {incr i} {
    set position [lindex $positions [expr {int(($i + 0.5) * $step)}]]
    switch $edge {
      west  { set location [list 0.25 $position]; set size {0.5 0.032} }
      east  { set location [list [expr {[acl_top_um [$die xMax]] - 0.25}] $position]; set size {0.5 0.032} }
      south { set location [list $position 0.25]; set size {0.032 0.5} }
      north { set location [list $position [expr {[acl_top_um [$die yMax]] - 0.25}]]; set size {0.032 0.5} }
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    lappend placed $position
  }
  return $placed
}

# WEST AND EAST
# Every west and east pin sits on a free M6 track near the middle channel, whose ends hold the
# cells that take or drive them, so that no wire from a pin crosses more of an engine than its
# distance from the channel. Header and result bits take the tracks at the channel, the
# through-bus bits those above and below. The pins take every other free track: on every
# free track (run T5) the gcells at the die's edge held five wires for the router's four
# tracks and global route ended with 158 overflow there.
proc channel_tracks {count} {
  set height [acl_top_um [[[ord::get_db_block] getDieArea] dy]]
  set middle [expr {$height / 2.0}]
  set free [free_m6_tracks 2.0 [expr {$height - 2.0}]]
  set every_other {}
  for {set i 0} {$i < [llength $free]} {incr i 2} {
    lappend every_other [lindex $free $i]
  }
  set ranked [lsort -real -index 0 [lmap y $every_other {
    list [expr {abs($y - $middle)}] $y
  }]]
  set nearest [lmap entry $ranked {lindex $entry 1}]
  if {[llength $nearest] < $count} {
    error "$count pins need more than [llength $nearest] of every other free M6 track"
  }
  return [lsort -real [lrange $nearest 0 [expr {$count - 1}]]]
}

proc edge_order {bus centre} {
  set half [expr {[llength $bus] / 2}]
  return [concat [lrange $bus 0 [expr {$half - 1}]] $centre [lrange $bus $half end]]
}

set west [edge_order [bus_bits pkt_in] [ports_of {hdr_data hdr_valid hdr_ready}]]
set east [edge_order [bus_bits pkt_out] [ports_of {res_valid res_hit res_rule res_tag res_action}]]
set west_tracks [channel_tracks [llength $west]]
set east_tracks [channel_tracks [llength $east]]
spread $west $west_tracks M6 west
spread $east $east_tracks M6 east
puts [format "pins: west %d from %.2f to %.2f um, east %d from %.2f to %.2f um" \
  [llength $west] [lindex $west_tracks 0] [lindex $west_tracks end] \
  [llength $east] [lindex $east_tracks 0] [lindex $east_tracks end]]

# SOUTH
spread [ports_of {s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata
  s_axi_wstrb s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr
  s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp}] \
  [tracks M7 [expr {$column_x0 + 2.0}] [expr {$column_x1 - 2.0}]] M7 south

# NORTH
# Clocks in the middle of the column, where the tree starts.
set center [expr {($column_x0 + $column_x1) / 2.0}]
spread {clk axi_clk} [tracks M7 [expr {$center - 0.5}] [expr {$center + 0.5}]] M7 north
spread [ports_of {scan_in scan_en rst_n}] \
  [tracks M7 [expr {$column_x0 + 2.0}] [expr {$center - 2.0}]] M7 north
spread [ports_of {axi_rst_n test_mode scan_out}] \
  [tracks M7 [expr {$center + 2.0}] [expr {$column_x1 - 2.0}]] M7 north

# Every port must have a pin by now.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}
