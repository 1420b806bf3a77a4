# RETIRED: not run by the flow or CI. The top's final stage ran this script from commit 5d2b322
# to commit 3772be0 (run T13), before the fill; since then the feed stripes are fitted to the
# rail stacks where they are drawn, at the floorplan (flow/acl_top/stack_free.tcl).
#
# THE BOXED SRAMS' FEEDS ON THE ROUTED DATABASE
# The M4 stripes that carry the boxed SRAMs' pins over the channel's straps (stack_free.tcl) are
# drawn at the floorplan, before the channel's rows are joined to the straps by via stacks from
# M1 to M5, on the rails' own heights. In run T13 a VDD stripe ran through the M4 of a VSS rail
# stack (a short at 308.03, 90.18 um), and where stripes met stacks of their own rail the deck
# found bends (M4.AUX.3), M4 spacing (M4.S.1) and V4 spacing (V4.S.1-2-3). Before the fill, each
# stripe ends 60 nm short of the first M4 shape of either rail that is not its own (a rail
# stack's), its vias beyond that end go, and a stripe left without a via over the channel goes
# with its vias there. The grid's vias on the SRAM stay.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(ACL_TOP_FLOW)/geometry.tcl
source $::env(ACL_TOP_FLOW)/stack_free.tcl

set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set gap [acl_top_dbu 0.06]
set reach [acl_top_dbu $::acl_top_sram_feed_reach]
lassign [acl_top_stack_free_box] bx0 by0 bx1 by1

# M4 of every via and wire of a rail, as {xMin yMin xMax yMax} in the database's units.
proc rail_m4 {net} {
  global m4
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} continue
        lassign [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]] cx cy
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $m4} continue
          lappend boxes [list [expr {$cx + [$box xMin]}] [expr {$cy + [$box yMin]}] [expr {$cx + [$box xMax]}] [expr {$cy + [$box yMax]}] $sbox]
        }
      } elseif {[$sbox getTechLayer] eq $m4} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $sbox]
      }
    }
  }
  return $boxes
}

set clipped 0
set removed 0
set vias_removed 0
set stripes 0
set gone {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $bx0 || [$box xMin] >= $bx1 || [$box yMax] <= $by0 || [$box yMin] >= $by1} continue
  set all [concat [rail_m4 [$block findNet VDD]] [rail_m4 [$block findNet VSS]]]
  foreach name {VDD VSS} {
    set own [rail_m4 [$block findNet $name]]
    foreach entry $own {
      lassign $entry x0 y0 x1 y1 sbox
      if {[dict exists $gone $sbox] || [$sbox isVia] || $x0 >= [$box xMax] || $x1 <= [$box xMax] || $y0 < [$box yMin] || $y1 > [$box yMax]} continue
      incr stripes
      set centre [expr {($y0 + $y1) / 2}]
      # The stripe's own vias: their M4 lies inside it, centred on it.
      set feeds {}
      foreach via $own {
        lassign $via vx0 vy0 vx1 vy1 vbox
        if {[dict exists $gone $vbox] || ![$vbox isVia]} continue
        if {$vx0 >= $x0 && $vx1 <= $x1 && $vy0 >= $y0 && $vy1 <= $y1 && abs(($vy0 + $vy1) / 2 - $centre) <= 1} {
          dict set feeds $vbox [list $vx0 $vx1]
        }
      }
      # A stack of the stripe's own rail that the stripe only partly covers, or passes within
      # the gap, takes the stripe 48 nm further its way (168 nm, seven times M4's width), so
      # that the stripe covers its M4 whole; the rails of one net lie 0.54 um apart.
      set top $y1
      set bottom $y0
      foreach shape $own {
        lassign $shape fx0 fy0 fx1 fy1 fbox
        if {$fbox eq $sbox || [dict exists $feeds $fbox] || [dict exists $gone $fbox] || $fx0 < [$box xMax]} continue
        if {$fy1 + $gap <= $y0 || $fy0 - $gap >= $y1 || ($fy0 >= $y0 && $fy1 <= $y1)} continue
        if {$fy0 > $centre && $fy1 <= $y1 + 48} {
          set top [expr {$y1 + 48}]
        } elseif {$fy1 < $centre && $fy0 >= $y0 - 48} {
          set bottom [expr {$y0 - 48}]
        }
      }
      if {$top != $y1 && $bottom != $y0} {
        set top $y1
        set bottom $y0
      }
      # The stripe ends the gap short of any other shape of either rail that it does not cover
      # whole. A stack of its own rail inside it joins it to the strap, and the stripe's own via
      # on that strap goes (V4.S.1-2-3).
      set end $x1
      set joins {}
      foreach shape $all {
        lassign $shape fx0 fy0 fx1 fy1 fbox
        if {$fbox eq $sbox || [dict exists $feeds $fbox] || [dict exists $gone $fbox]} continue
        if {$fy1 + $gap <= $bottom || $fy0 - $gap >= $top || $fx1 + $gap <= $x0 || $fx0 - $gap >= $end} continue
        if {$fy0 >= $bottom && $fy1 <= $top && [lsearch -exact $own $shape] >= 0 && $fx0 >= [$box xMax]} {
          lappend joins [list $fx0 $fx1]
          continue
        }
        set end [expr {min($end, $fx0 - $gap)}]
      }
      if {$end == $x1 && $top == $y1 && $bottom == $y0 && ![llength $joins]} continue
      # Vias over the channel beyond the new end, or on a strap that a stack joins, go; those on
      # the SRAM stay.
      set kept 0
      set doomed {}
      dict for {vbox span} $feeds {
        lassign $span vx0 vx1
        if {$vx0 < [$box xMax]} continue
        set joined 0
        foreach join $joins {
          if {[lindex $join 0] < $vx1 + [acl_top_dbu 0.1] && [lindex $join 1] > $vx0 - [acl_top_dbu 0.1]} {
            set joined 1
          }
        }
        if {$vx1 > $end || $joined} {
          lappend doomed $vbox
        } else {
          incr kept
        }
      }
      foreach join $joins {
        if {[lindex $join 1] <= $end} {
          incr kept
        }
      }
      if {!$kept} {
        set doomed [lmap {vbox span} $feeds {
          if {[lindex $span 0] < [$box xMax]} continue
          set vbox
        }]
      }
      foreach vbox [lsort -unique $doomed] {
        dict set gone $vbox 1
        odb::dbSBox_destroy $vbox
        incr vias_removed
      }
      set wire [$sbox getSWire]
      dict set gone $sbox 1
      odb::dbSBox_destroy $sbox
      if {$kept} {
        odb::dbSBox_create $wire $m4 $x0 $bottom $end $top STRIPE
        incr clipped
      } else {
        incr removed
      }
    }
  }
}
if {!$stripes} {
  error "sram_feed_clip: no feed stripe of a boxed SRAM found"
}
puts "sram_feed_clip: $stripes stripes, $clipped changed, $removed taken out, $vias_removed vias taken out"
# No stripe over the channel may now come within M4's 24 nm of a rail shape that it does not
# cover whole. On T13's first final database, before this clip, the same test found 136.
set all [concat [rail_m4 [$block findNet VDD]] [rail_m4 [$block findNet VSS]]]
set misses 0
set column_east [acl_top_dbu [lindex [acl_top_column] 2]]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set own [rail_m4 $net]
  foreach stripe $own {
    lassign $stripe x0 y0 x1 y1 sbox
    if {[$sbox isVia] || $x1 <= $column_east} continue
    foreach shape $all {
      lassign $shape fx0 fy0 fx1 fy1 fbox
      if {$fbox eq $sbox || $fx1 <= $x0 || $fx0 >= $x1} continue
      if {$fy0 >= $y0 && $fy1 <= $y1 && [lsearch -exact $own $shape] >= 0} continue
      if {$fy1 <= $y0 - [acl_top_dbu 0.024] || $fy0 >= $y1 + [acl_top_dbu 0.024]} continue
      incr misses
    }
  }
}
if {$misses} {
  error "sram_feed_clip: $misses rail shapes on M4 still lie within 24 nm of a feed stripe"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
