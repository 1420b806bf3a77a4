source $::env(ACL_TOP_FLOW)/geometry.tcl

# NO STACKS AT THE COLUMN'S EAST ENTRY
# The east engines' vectors enter the column on M6 at mid-height, between the M6 pads of the
# M5-to-M8 stacks. In run T11 the detailed router stood at 35 to 39 markers there from its
# seventh iteration to its twentieth, all on M6 at the pads' edges (x 290 to 306 um, y 99 to
# 158 um). The stacks in that box are taken out, so that M6 and M7 there are free; the column's
# M5 straps run on through it and are fed by the stacks above and below, at most 37 um away.
# The vias go after the grid is built (after_pdn.tcl) and the pads that they leave before
# detailed placement (before_detail_place.tcl): taken out with the vias, the pads changed the
# global placer's view of the floorplan, and it diverged (GPL-0305) in run T12's first start.
# The top grid has no M6 or M7 strap, so every M6 or M7 shape there is a stack's pad.
proc acl_top_stack_free_box {} {
  lassign [acl_top_column] - - column_east -
  set middle [expr {[acl_top_um [[[ord::get_db_block] getDieArea] dy]] / 2.0}]
  return [list [acl_top_dbu [expr {$column_east - $::acl_top_stack_free_width}]] \
    [acl_top_dbu [expr {$middle - $::acl_top_stack_free_below}]] \
    [acl_top_dbu $column_east] \
    [acl_top_dbu [expr {$middle + $::acl_top_stack_free_above}]]]
}

proc acl_top_clear_stacks {kind} {
  lassign [acl_top_stack_free_box] x0 y0 x1 y1

  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {$kind eq "vias"} {
          if {![$sbox isVia]} continue
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          if {[[$via getBottomLayer] getName] ni {M5 M6 M7}} continue
        } elseif {[$sbox isVia] || [[$sbox getTechLayer] getName] ni {M6 M7}} {
          continue
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
  if {!$removed} {
    error "acl_top_clear_stacks: no stack $kind in the column's east entry"
  }
  puts "acl_top_clear_stacks: $removed stack $kind taken out of the column's east entry"
}

# SRAMS IN THE BOX
# An SRAM's M4 pin stripes hang on the column's M5 straps, which inside the box are fed only
# from the stacks above and below it. In run T12 both action SRAMs lay in the box, and VDD
# dropped 3.26% at g_bank[1] (1.92% elsewhere). Each SRAM that the box covers has its VDD and
# VSS pin rows carried east out of it on M4 stripes, over the straps of the channel between the
# column and the east engines within acl_top_sram_feed_reach, which keep their stacks, with a
# V4 via at each crossing. The vias are the grid's own between the pins and the straps over the
# SRAM. A stripe starts 0.2 um inside the SRAM, where the 96 nm pin ends 48 nm short of its
# edge, and is 120 nm tall (an odd multiple of M4's 24 nm width, as M4.W.3 asks) about the pin
# row; on a row at the SRAM's edge it ends flush with that edge, since a stripe that stood out
# of the SRAM would bend where it leaves the pin (M4.AUX.3, twice in run T13).
#
# The channel's rows meet the straps in M1-to-M5 stacks of 24 nm M4 pads, one on every rail,
# 0.27 um apart and alternating between the nets, so the stripes are fitted to them here, once
# the grid stands and before anything is placed or routed:
# - a stack of the stripe's own net that the stripe only partly covers, or passes within the
#   clearance, grows the stripe 48 nm its way (168 nm, seven widths) so that it covers the pad
#   whole, unless that would take a row at the SRAM's edge out of the SRAM;
# - the stripe ends the clearance short of any other shape of either net that it does not
#   cover whole, and loses its vias beyond that end;
# - where it covers a stack of its own net whole, that stack joins it to the strap, and the
#   stripe has no via of its own there (V4.S.1-2-3);
# - a row left without a via or a stack over the channel gets no stripe.
# A probe of this step on run T13's final database, with sign-off's drop script, read VDD
# at 1.95% and VSS at 1.99%, as on T13 itself.
set ::acl_top_feed_clearance 0.06          ;# from a stripe to a rail shape that it does not cover whole
set ::acl_top_feed_growth 0.048            ;# how far a stripe grows over a pad of its own net

# M4 of a rail's shapes that meet the window {x0 y0 x1 y1}: its wires and the M4 of its vias,
# each as {x0 y0 x1 y1}, in database units.
proc acl_top_rail_m4 {net window} {
  lassign $window wx0 wy0 wx1 wy1
  set m4 [[ord::get_db_tech] findLayer M4]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] < $wx0 || [$sbox xMin] > $wx1 || [$sbox yMax] < $wy0 || [$sbox yMin] > $wy1} continue
      if {![$sbox isVia]} {
        if {[$sbox getTechLayer] eq $m4} {
          lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      set cx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m4} {
          lappend shapes [list [expr {$cx + [$box xMin]}] [expr {$cy + [$box yMin]}] \
            [expr {$cx + [$box xMax]}] [expr {$cy + [$box yMax]}]]
        }
      }
    }
  }
  return $shapes
}

# The stripe {x0 y0 x1 y1} of one pin row, fitted to the shapes of its own net (own) and of
# both nets (all), with the straps' x centres, the half length of the via's M4 and the SRAM's
# box {x0 y0 x1 y1}. Returns the
# stripe, the straps that get a via and the number of own stacks that join it, or an empty
# list when nothing would feed it.
proc acl_top_fit_feed {row straps via_half own all sram} {
  lassign $sram sx0 sy0 sx1 sy1
  set half [acl_top_dbu 0.06]
  set gap [acl_top_dbu $::acl_top_feed_clearance]
  set grow [acl_top_dbu $::acl_top_feed_growth]
  set x0 [expr {$sx1 - [acl_top_dbu 0.2]}]
  set x1 [expr {[tcl::mathfunc::max {*}$straps] + [acl_top_dbu 0.1]}]
  set y0 [expr {max($row - $half, $sy0)}]
  set y1 [expr {min($y0 + 2 * $half, $sy1)}]
  set y0 [expr {$y1 - 2 * $half}]
  set fixed_low [expr {$y0 == $sy0}]
  set fixed_high [expr {$y1 == $sy1}]

  # Growth over pads of the own net beyond the SRAM that the stripe half covers.
  set up 0
  set down 0
  foreach shape $own {
    lassign $shape fx0 fy0 fx1 fy1
    if {$fx0 < $sx1 || $fx1 <= $x0 || $fx0 >= $x1} continue
    if {($fy0 >= $y0 && $fy1 <= $y1) || $fy1 + $gap <= $y0 || $fy0 - $gap >= $y1} continue
    if {$fy0 > $row && $fy1 <= $y1 + $grow && !$fixed_high} {
      set up 1
    } elseif {$fy1 < $row && $fy0 >= $y0 - $grow && !$fixed_low} {
      set down 1
    }
  }
  if {$up != $down} {
    set y1 [expr {$y1 + $up * $grow}]
    set y0 [expr {$y0 - $down * $grow}]
  }

  # The end: the clearance short of the nearest shape that the stripe does not cover whole.
  set end $x1
  set joins {}
  foreach shape $all {
    lassign $shape fx0 fy0 fx1 fy1
    if {$fx1 + $gap <= $x0 || $fx0 - $gap >= $x1 || $fy1 + $gap <= $y0 || $fy0 - $gap >= $y1} continue
    if {$fy0 >= $y0 && $fy1 <= $y1 && [lsearch -exact $own $shape] >= 0} {
      if {$fx0 >= $sx1} {
        lappend joins [list $fx0 $fx1]
      }
      continue
    }
    set end [expr {min($end, $fx0 - $gap)}]
  }
  if {$end <= $sx1} {
    return {}
  }
  set joined 0
  foreach join $joins {
    if {[lindex $join 1] <= $end} {
      incr joined
    }
  }
  set vias {}
  set reach [acl_top_dbu 0.1]
  foreach x $straps {
    if {$x + $via_half > $end} continue
    set taken 0
    foreach join $joins {
      if {[lindex $join 0] < $x + $reach && [lindex $join 1] > $x - $reach} {
        set taken 1
      }
    }
    if {!$taken} {
      lappend vias $x
    }
  }
  if {![llength $vias] && !$joined} {
    return {}
  }
  return [list [list $x0 $y0 $end $y1] $vias $joined]
}

proc acl_top_feed_boxed_srams {} {
  set block [ord::get_db_block]
  set m4 [[ord::get_db_tech] findLayer M4]
  set m5 [[ord::get_db_tech] findLayer M5]
  lassign [acl_top_stack_free_box] bx0 by0 bx1 by1
  set reach [acl_top_dbu $::acl_top_sram_feed_reach]
  set margin [acl_top_dbu 1.0]
  set srams 0
  set stripes 0
  set dropped 0
  set vias 0
  set joins 0
  set drawn {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $bx0 || [$box xMin] >= $bx1 || [$box yMax] <= $by0 || [$box yMin] >= $by1} continue
    incr srams
    set sram [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set window [list [expr {[$box xMax] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $reach + $margin}] [expr {[$box yMax] + $margin}]]
    dict set shapes VDD [acl_top_rail_m4 [$block findNet VDD] $window]
    dict set shapes VSS [acl_top_rail_m4 [$block findNet VSS] $window]
    foreach name {VDD VSS} {
      set rows {}
      set via ""
      set wire ""
      set straps {}
      foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set block_via [$sbox getBlockVia]
            if {$block_via eq "NULL" || [[$block_via getBottomLayer] getName] ne "M4"} continue
            if {[$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax] || [$sbox yMin] < [$box yMin] || [$sbox yMax] > [$box yMax]} continue
            set via $block_via
            set wire $swire
            dict set rows [expr {([$sbox yMin] + [$sbox yMax]) / 2}] 1
          } elseif {[$sbox getTechLayer] eq $m5 && [$sbox xMin] >= [$box xMax] && [$sbox xMax] <= [$box xMax] + $reach \
              && [$sbox yMin] <= [$box yMin] && [$sbox yMax] >= [$box yMax]} {
            lappend straps [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          }
        }
      }
      if {![dict size $rows] || ![llength $straps]} {
        error "acl_top_feed_boxed_srams: [$inst getName] has [dict size $rows] $name pin rows on the grid and [llength $straps] channel straps within reach"
      }
      set via_half [tcl::mathfunc::max {*}[lmap via_box [$via getBoxes] {
        if {[$via_box getTechLayer] ne $m4} continue
        $via_box xMax
      }]]
      foreach row [lsort -integer [dict keys $rows]] {
        set fit [acl_top_fit_feed $row $straps $via_half [dict get $shapes $name] [concat {*}[dict values $shapes]] $sram]
        if {![llength $fit]} {
          incr dropped
          continue
        }
        lassign $fit stripe xs joined
        odb::dbSBox_create $wire $m4 {*}$stripe STRIPE
        dict lappend shapes $name $stripe
        lappend drawn [list $name $stripe $sram]
        incr stripes
        incr joins $joined
        foreach x $xs {
          odb::dbSBox_create $wire $via $x $row STRIPE
          incr vias
        }
      }
    }
  }
  if {!$srams} {
    error "acl_top_feed_boxed_srams: no SRAM lies in the box at the column's east entry"
  }
  if {!$stripes} {
    error "acl_top_feed_boxed_srams: no pin row of the boxed SRAMs could be carried over the channel"
  }
  acl_top_check_feeds $drawn
  puts "acl_top_feed_boxed_srams: $srams SRAMs, $stripes M4 pin stripes carried over the channel's straps\
    with $vias vias and $joins joining stacks, $dropped pin rows left on the SRAMs' own grid"
}

# Every stripe stays inside its SRAM's height, and beyond the SRAM no shape of either net comes
# within M4's 24 nm spacing of a stripe unless the stripe covers it whole and it is of the same
# net.
proc acl_top_check_feeds {drawn} {
  set block [ord::get_db_block]
  set space [acl_top_dbu 0.024]
  set misses {}
  foreach entry $drawn {
    lassign $entry name stripe sram
    lassign $stripe x0 y0 x1 y1
    lassign $sram sx0 sy0 sx1 sy1
    if {$y0 < $sy0 || $y1 > $sy1} {
      lappend misses "$name stripe at [acl_top_um $y0] um leaves its SRAM"
    }
    set window [list $sx1 [expr {$y0 - $space}] $x1 [expr {$y1 + $space}]]
    foreach net {VDD VSS} {
      foreach shape [acl_top_rail_m4 [$block findNet $net] $window] {
        lassign $shape fx0 fy0 fx1 fy1
        if {$shape eq $stripe || $fx1 <= $sx1 || $fx1 <= $x0 || $fx0 >= $x1} continue
        if {$net eq $name && $fy0 >= $y0 && $fy1 <= $y1} continue
        if {$fy1 <= $y0 - $space || $fy0 >= $y1 + $space} continue
        lappend misses "$name stripe at [acl_top_um $y0] um meets $net M4 at ([acl_top_um $fx0], [acl_top_um $fy0])"
      }
    }
  }
  if {[llength $misses]} {
    error "acl_top_check_feeds: [llength $misses] faults, first: [lindex $misses 0]"
  }
}
