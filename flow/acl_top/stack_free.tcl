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
proc acl_top_clear_stacks {kind} {
  lassign [acl_top_column] - - column_east -
  set middle [expr {[acl_top_um [[[ord::get_db_block] getDieArea] dy]] / 2.0}]
  set x0 [acl_top_dbu [expr {$column_east - $::acl_top_stack_free_width}]]
  set y0 [acl_top_dbu [expr {$middle - $::acl_top_stack_free_below}]]
  set x1 [acl_top_dbu $column_east]
  set y1 [acl_top_dbu [expr {$middle + $::acl_top_stack_free_above}]]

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
