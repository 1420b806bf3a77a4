# THE BOXED SRAMS' FEEDS ON THE ROUTED DATABASE
# The M4 stripes that carry the boxed SRAMs' pins over the channel's straps (stack_free.tcl) are
# drawn at the floorplan, before the channel's rows are joined to their own straps by via stacks
# from M1 to M5. In run T13 one VDD stripe (y 90.16 to 90.28 um) ran through the M4 of such a
# VSS stack at x 308.03 um, and sign-off's routing check found the short. Before the fill, each
# stripe ends 50 nm short of the first shape of the other rail that it meets on M4, its vias
# beyond that end go, and a stripe left without a via over the channel goes with its vias.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(ACL_TOP_FLOW)/geometry.tcl
source $::env(ACL_TOP_FLOW)/stack_free.tcl

set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set gap [acl_top_dbu 0.05]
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
  foreach name {VDD VSS} other {VSS VDD} {
    set own [rail_m4 [$block findNet $name]]
    set foreign [rail_m4 [$block findNet $other]]
    foreach entry $own {
      lassign $entry x0 y0 x1 y1 sbox
      if {[dict exists $gone $sbox] || [$sbox isVia] || $x0 >= [$box xMax] || $x1 <= [$box xMax] || $y0 < [$box yMin] || $y1 > [$box yMax]} continue
      incr stripes
      set end $x1
      foreach shape $foreign {
        lassign $shape fx0 fy0 fx1 fy1
        if {$fy1 + $gap <= $y0 || $fy0 - $gap >= $y1 || $fx1 + $gap <= $x0 || $fx0 - $gap >= $end} continue
        set end [expr {min($end, $fx0 - $gap)}]
      }
      if {$end == $x1} continue
      # The stripe's vias over the channel: those beyond the new end go.
      set kept 0
      set doomed {}
      foreach via $own {
        lassign $via vx0 vy0 vx1 vy1 vbox
        if {[dict exists $gone $vbox] || ![$vbox isVia] || $vx0 < [$box xMax] || $vy0 < $y0 || $vy1 > $y1} continue
        if {$vx1 > $end} {
          lappend doomed $vbox
        } else {
          incr kept
        }
      }
      if {!$kept} {
        set doomed [lmap via $own {
          lassign $via vx0 vy0 vx1 vy1 vbox
          if {[dict exists $gone $vbox] || ![$vbox isVia] || $vx0 < [$box xMax] || $vy0 < $y0 || $vy1 > $y1} continue
          set vbox
        }]
      }
      foreach vbox $doomed {
        dict set gone $vbox 1
        odb::dbSBox_destroy $vbox
        incr vias_removed
      }
      set wire [$sbox getSWire]
      dict set gone $sbox 1
      odb::dbSBox_destroy $sbox
      if {$kept} {
        odb::dbSBox_create $wire $m4 $x0 $y0 $end $y1 STRIPE
        incr clipped
      } else {
        incr removed
      }
      puts [format "sram_feed_clip: %s stripe at y %.3f um ends at x %.3f um, %d vias over the channel kept" \
        $name [acl_top_um [expr {($y0 + $y1) / 2}]] [acl_top_um $end] $kept]
    }
  }
}
if {!$stripes} {
  error "sram_feed_clip: no feed stripe of a boxed SRAM found"
}
puts "sram_feed_clip: $stripes stripes, $clipped ended short of the other rail, $removed taken out, $vias_removed vias taken out"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
