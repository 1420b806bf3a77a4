source [file dirname [info script]]/geometry.tcl

read_db $::env(ACL_TOP_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [acl_top_um [$die dx]]
set height [acl_top_um [$die dy]]

# BUMP MAP
# Each rail has a bump every 50 um both ways, and the other rail's bumps sit in the middle of
# its squares. The lattice is centred on the die.
set pitch 50.0
set pad 16.0
set half_pitch [expr {$pitch / 2.0}]
set x0 [expr {($width - floor(($width - $pad) / $half_pitch) * $half_pitch) / 2.0}]
set y0 [expr {($height - floor(($height - $pad) / $half_pitch) * $half_pitch) / 2.0}]

proc straps {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name: the database has no power grid yet"
  }
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [list [acl_top_um [$box xMin]] [acl_top_um [$box yMin]] \
        [acl_top_um [$box xMax]] [acl_top_um [$box yMax]]]
    }
  }
  return $found
}

# Points on every strap of the rail under the pad, five along each.
proc feed_points {net_name x y pad} {
  set points {}
  set half [expr {$pad / 2.0}]
  foreach strap [straps $net_name] {
    lassign $strap x_low y_low x_high y_high
    set centre [expr {($x_low + $x_high) / 2.0}]
    if {$centre < $x - $half || $centre > $x + $half} continue
    foreach offset {-0.4 -0.2 0.0 0.2 0.4} {
      set along [expr {$y + $offset * $pad}]
      if {$along >= $y_low && $along <= $y_high} {
        lappend points [format {["M9", %.3f, %.3f]} $centre $along]
      }
    }
  }
  if {![llength $points]} {
    error "no $net_name strap under the bump at $x $y"
  }
  return $points
}

set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set row 0} {$y0 + $row * $half_pitch <= $height - $pad / 2.0} {incr row} {
  for {set column 0} {$x0 + $column * $half_pitch <= $width - $pad / 2.0} {incr column} {
    if {($row + $column) % 2} continue
    set net [expr {$row % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $half_pitch}]
    set y [expr {$y0 + $row * $half_pitch}]
    dict lappend sources $net [join [feed_points $net $x $y $pad] ", "]
    dict incr bumps $net
  }
}

set out [open $::env(ACL_TOP_OUT) w]
foreach net {VDD VSS} {
  puts $out "sources.$net = \[  # [dict get $bumps $net] bumps"
  foreach bump [dict get $sources $net] {
    puts $out "  $bump,"
  }
  puts $out "\]"
}
close $out
puts "bumps: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS"
