source $::env(ACL_TOP_FLOW)/geometry.tcl

# FENCES
# The detailed placer crashes on fenced cells that have padding (in checkPadding), so the
# fences are dropped once the global placement has put the port cells in the channel ends. The
# cells stay where they are, and legalization moves them only a few sites.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# The drive, crossing and landing buffers were held where the script put them during global
# placement, and legalization may now move them within their channel.
foreach inst [$block getInsts] {
  if {[string match bus_cross_* [$inst getName]] || [string match bus_drive_* [$inst getName]] || [string match bus_land_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# WEST PORT BUFFERS AT THEIR LOADS
# The placer left the input port buffers of the west end by their pins: in run T6, 406 of 690
# stood within 10 um of the die's edge, and their outputs then ran east through the mouth of
# the middle channel to registers spread over its 100 um end. Global route ended with 75
# overflow there after 30 iterations, 57 of the 62 overflowing gcells at x < 25 um. Each buffer
# moves to the centre of its loads, inside the end, so that its port net runs over the engine
# on M6 and M7 (within the 190 um that the plan allows a pin's wire) and comes down to the
# channel at many places along the end. A buffer stops where its port net would run more than
# acl_top_port_wire from the pin, measured straight: the external driver alone drives that
# wire, and in run T12 the only inputs over the slew limit at SS were the port buffers of
# pkt_in[98] (467.7 ps, 161 um from its pin, routed over 313 um) and pkt_in[101] (325.2 ps,
# 153 um); no port buffer within 140 um of its pin came over 262 ps, and 165 stood farther.
lassign [acl_top_middle_channel] channel_y0 channel_y1
set moved 0
set shortened 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match {pkt_in*} [$bterm getName]] && ![string match {hdr_*} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    set xs {}
    set ys {}
    foreach output [$buffer getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] - x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      error "after_global_place: the port buffer [$buffer getName] of [$bterm getName] drives nothing"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set x [expr {min(max($x, [acl_top_dbu 1.0]), [acl_top_dbu [expr {$::acl_top_bus_end - 2.0}]])}]
    set y [expr {min(max($y, [acl_top_dbu $channel_y0]), [acl_top_dbu [expr {$channel_y1 - 0.3}]])}]
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    set excess [expr {abs($x - $pin_x) + abs($y - $pin_y) - [acl_top_dbu $::acl_top_port_wire]}]
    if {$excess > 0} {
      set x [expr {max([acl_top_dbu 1.0], $x - min($excess, abs($x - $pin_x)) * ($x > $pin_x ? 1 : -1))}]
      incr shortened
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    incr moved
  }
}
puts "after_global_place: $moved west port buffers moved to their loads, $shortened of them held within $::acl_top_port_wire um of their pins"

# PORT NETS
# Only the through-bus port nets stay held, so that the repair steps can buffer the others and
# the nets to heavy engine inputs.
set released [lmap bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match {pkt_*} [$bterm getName]]} continue
  $net getName
}]
source $::env(ACL_TOP_FLOW)/engine_pins.tcl
lappend released {*}[lmap iterm [heavy_engine_inputs] {[$iterm getNet] getName}]
unset_dont_touch [get_nets [lsort -unique $released]]

# SCAN CHAINS AND SPARES
source $::env(COMMON_FLOW)/scan_stitch.tcl
source $::env(ACL_TOP_FLOW)/scan_ends.tcl

# The stitch joins the top's chains straight to their ports, after the ports were buffered, so
# each of those ports gets its own buffer next to its pin. The port keeps a net of its own
# name: left on the chain's side, that name made the written netlist join the port to the
# buffer's output (two drivers on scan_in, and the buffer's input undriven).
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  foreach port [list $::env(SCAN_IN) $::env(SCAN_OUT)] {
    set bterm [$block findBTerm "$port\[$k\]"]
    set inner [$bterm getNet]
    $inner rename "${port}_${k}_chain"
    set outer [odb::dbNet_create $block "$port\[$k\]"]
    set buffer [odb::dbInst_create $block $port_buffer "${port}_${k}_buffer"]
    $bterm disconnect
    $bterm connect $outer
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $outer
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $outer
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$pin yMin] - [acl_top_dbu 2.0]}]
    $buffer setPlacementStatus PLACED
  }
}

source $::env(ACL_TOP_FLOW)/scan_ports.tcl
check_scan_ports global_place

source $::env(COMMON_FLOW)/spares.tcl
# The spares come after the flow's global connection, so their supply pins are joined here.
global_connect

# The spare clusters are spread for the engine's logic strip, which at the top lies over the
# engines. Each cluster is moved as a whole onto the column, evenly down its height.
lassign [acl_top_column] column_x0 column_y0 column_x1 column_y1
for {set c 0} {$c < $::env(SPARE_CLUSTERS)} {incr c} {
  lassign [[$block findInst spare_${c}_tie] getLocation] tie_x tie_y
  set dx [expr {[acl_top_dbu [expr {($column_x0 + $column_x1) / 2.0}]] - $tie_x}]
  set dy [expr {[acl_top_dbu [expr {$column_y0 + ($c + 0.5) * ($column_y1 - $column_y0) / $::env(SPARE_CLUSTERS)}]] - $tie_y}]
  foreach inst [$block getInsts] {
    if {[string match "spare_${c}_*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    }
  }
}
estimate_parasitics -placement

# CONSTRAINTS
source $::env(COMMON_FLOW)/constraint_check.tcl
check_constraints global_place
