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
# VSS pin stripes carried east out of it, over the straps of the channel between the column
# and the east engines within acl_top_sram_feed_reach, which keep their stacks, with a V4 via
# at each crossing. A probe of T12's grid with these stripes read the SRAM at 1.33%. A stripe
# is 120 nm tall, an odd multiple of M4's 24 nm width as the deck asks (M4.W.3), and covers
# the 96 nm pin; it starts 0.2 um inside the SRAM, where the pin ends 48 nm short of its edge.
# The vias are the grid's own between the pins and the straps over the SRAM.
proc acl_top_feed_boxed_srams {} {
  set block [ord::get_db_block]
  set m4 [[ord::get_db_tech] findLayer M4]
  set m5 [[ord::get_db_tech] findLayer M5]
  lassign [acl_top_stack_free_box] bx0 by0 bx1 by1
  set reach [acl_top_dbu $::acl_top_sram_feed_reach]
  set half [acl_top_dbu 0.06]
  set overlap [acl_top_dbu 0.2]
  set srams 0
  set stripes 0
  set vias 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $bx0 || [$box xMin] >= $bx1 || [$box yMax] <= $by0 || [$box yMin] >= $by1} continue
    incr srams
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
      set end [expr {[tcl::mathfunc::max {*}$straps] + [acl_top_dbu 0.1]}]
      foreach y [dict keys $rows] {
        odb::dbSBox_create $wire $m4 [expr {[$box xMax] - $overlap}] [expr {$y - $half}] $end [expr {$y + $half}] STRIPE
        incr stripes
        foreach x $straps {
          odb::dbSBox_create $wire $via $x $y STRIPE
          incr vias
        }
      }
    }
  }
  if {!$srams} {
    error "acl_top_feed_boxed_srams: no SRAM lies in the box at the column's east entry"
  }
  puts "acl_top_feed_boxed_srams: $srams SRAMs, $stripes M4 pin stripes carried over the channel's straps with $vias vias"
}
