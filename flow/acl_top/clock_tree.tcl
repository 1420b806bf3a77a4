source /opt/signoff/sdc.tcl

# ARRIVALS
# Arrival of the rising edge of a clock at a pin, in ps at one corner, midway between the
# early and the late path, which is how the port budgets count it.
proc pin_arrival {pin corner {clock ""}} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      lassign [split [$path tag]] - path_corner - path_clock edge
      if {$path_corner ne $corner || $edge ne "^"} continue
      if {$clock ne "" && $path_clock ne $clock} continue
      lappend times [$path arrival]
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e12}]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# TREE NETS
# Nets reached from a clock port through buffers only: the trunk above the clock gates and
# the branches of the ungated registers.
proc tree_nets {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set found {}
  set frontier [list [$bterm getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $found $net]} continue
    dict set found $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
      if {$cell eq "" || ![$cell is_buffer]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# The placed pin of a net nearest to a point, as {distance iterm}, or {} for none.
proc nearest_pin {x y net {skip ""}} {
  set best {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} continue
    lassign [$iterm getAvgXY] found px py
    if {!$found} continue
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $iterm]
    }
  }
  return $best
}

# ENGINE INSERTION DELAY
# The body of the Liberty group that opens at or after an index, found by counting braces.
proc liberty_group {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set i $open} {$i < [string length $text]} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {!$depth} {
          return [string range $text [expr {$open + 1}] [expr {$i - 1}]]
        }
      }
    }
  }
  error "liberty_group: unbalanced braces"
}

# A rising clock_tree_path arc of a pin in a view, in ps, at the given input slew where the
# arc is a table. Kind is min or max.
proc view_clock_tree_path {liberty pin kind slew} {
  set input [open $liberty]
  set text [read $input]
  close $input
  if {![regexp -indices "pin\\(\"?$pin\"?\\)" $text where]} {
    error "view_clock_tree_path: no pin $pin in $liberty"
  }
  set body [liberty_group $text [lindex $where 0]]
  foreach start [regexp -all -indices -inline {timing\(\)} $body] {
    set group [liberty_group $body [lindex $start 0]]
    if {![regexp "timing_type\\s*:\\s*${kind}_clock_tree_path" $group]} continue
    if {![regexp -indices {cell_rise} $group rise]} continue
    set table [liberty_group $group [lindex $rise 0]]
    regexp {values\(\s*"([^"]*)"} $table -> values
    set values [lmap value [split $values ,] {string trim $value}]
    if {[llength $values] == 1} {
      return [lindex $values 0]
    }
    regexp {index_1\(\s*"([^"]*)"} $table -> index
    set index [lmap value [split $index ,] {string trim $value}]
    for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  error "view_clock_tree_path: $pin has no ${kind}_clock_tree_path arc in $liberty"
}

# The engine's insertion delay in ps. Its view gives the earliest and the latest delay from the
# clock pin to a register. The engine's port budgets count from the mean of its registers,
# which lies between them, and the midpoint stands for it.
proc view_clock_tree_delay {liberty pin slew} {
  return [expr {([view_clock_tree_path $liberty $pin min $slew] + [view_clock_tree_path $liberty $pin max $slew]) / 2.0}]
}

# CLOCK DRIVERS
# A buffer of its own for one macro clock pin, placed at the pin, with its input left open.
proc clock_driver {name master_name iterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_driver: no master $master_name"
  }
  lassign [$iterm getAvgXY] - x y
  set driver [odb::dbInst_create $block $master $name]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  $iterm connect $net
  return $driver
}

# Moves the loads of a clock net behind a new buffer, apart from the instances in keep. The
# buffer starts at the net's driver, or next to its port's pin, and is legalized later.
proc delay_net {net master_name name keep} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "delay_net: no master $master_name"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  set x ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] - x y
      continue
    }
    if {[$iterm getInst] in $keep} continue
    $iterm disconnect
    $iterm connect $delayed
  }
  if {$x eq ""} {
    set pin [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {[$pin yMin] - round(2.0 * [$block getDbUnitsPerMicron])}]
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Puts a buffer in front of one input pin, placed at the pin.
proc delay_pin {iterm master_name name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "delay_pin: no master $master_name"
  }
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  $iterm disconnect
  $iterm connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  lassign [$iterm getAvgXY] - x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Takes a buffer of delay_net out again.
proc undo_delay {buffer} {
  set root [[$buffer findITerm A] getNet]
  set delayed [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  foreach iterm [$delayed getITerms] {
    $iterm disconnect
    $iterm connect $root
  }
  odb::dbNet_destroy $delayed
}

# CLOCK UNITS
# Clock pins of registers on a net, without the clock gates and macros.
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# The clock gate, other cell or port above each register's clock pin, through buffers, as a
# dict of instance names. Our edits of the tree move leaves between nets and must keep it:
# run T11's channel-end step took a leaf of the result registers' gated tree onto the east
# end's ungated feed, and five result registers then loaded every cycle (sign-off's gate-level
# simulation of the final netlist failed on every test).
proc register_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || [string match ICG* $name]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    set above ""
    for {set hops 0} {$hops < 100 && $above eq ""} {incr hops} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        set above [join [lmap bterm [$net getBTerms] {$bterm getName}]]
      } elseif {[string match BUF* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
      } else {
        set above [$driver getName]
      }
    }
    dict set gates [$inst getName] $above
  }
  return $gates
}

# Stops the stage where a register's clock no longer comes from where it came before.
proc check_register_gates {before stage} {
  set moved {}
  dict for {register gate} [register_gates] {
    if {![dict exists $before $register] || [dict get $before $register] ne $gate} {
      lappend moved "$register ([expr {[dict exists $before $register] ? [dict get $before $register] : "new"}] to $gate)"
    }
  }
  if {[llength $moved]} {
    error "$stage: [llength $moved] registers changed clock source: [join [lrange $moved 0 4] {, }]"
  }
  puts "$stage: every register keeps its clock source ([dict size $before] registers)"
}

# Loads of a net that pass the clock on: buffers, and clock gates if asked.
proc clock_children {net {gates 1}} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name] || ($gates && [string match ICG* $name] && [$iterm getMTerm] ne "NULL"
        && [[$iterm getMTerm] getName] eq "CLK")} {
      if {[clock_output $inst] ne "NULL"} {
        lappend children $inst
      }
    }
  }
  return $children
}

# Nets below a net, itself included, through buffers and optionally clock gates.
proc nets_below {net {gates 1}} {
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach child [clock_children [lindex $found $i] $gates] {
      set output [clock_output $child]
      if {$output ni $found} {
        lappend found $output
      }
    }
  }
  return $found
}

# Moves some loads of a net behind a new buffer at their centre.
proc split_loads {net iterms master_name name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "split_loads: no master $master_name"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set split [odb::dbNet_create $block ${name}_net]
  $split setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $split
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $split
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# UNITS AND TRIMS
# A unit is a clock gate or a buffer that drives registers; its arrival is the mean of its
# registers at the slow corner. Trim buffers (*_unit_trim_*) stand in front of a unit.
proc unit_arrival {inst} {
  set sum 0.0
  set count 0
  foreach net [nets_below [clock_output $inst] 0] {
    foreach iterm [register_pins $net] {
      set arrival [pin_arrival [sta_pin $iterm] slow]
      if {$arrival eq ""} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The trim buffers in front of a unit, nearest first.
proc unit_trims {inst} {
  set trims {}
  set pin [clock_input $inst]
  while {1} {
    set net [$pin getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2 || ![string match *_unit_trim_* [$driver getName]]} break
    lappend trims $driver
    set pin [$driver findITerm A]
  }
  return $trims
}

# Each trim buffer drives one pin, the next trim's or its unit's: a trim's delay is set for
# that load alone.
proc check_trim_loads {stage} {
  set misses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *_unit_trim_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      lappend misses [$inst getName]
    }
  }
  if {[llength $misses]} {
    error "$stage: [llength $misses] trim buffers drive other than one pin: [lrange $misses 0 4]"
  }
}

proc clock_units {kind} {
  set units {}
  foreach net [nets_below [[[ord::get_db_block] findBTerm clk] getNet]] {
    set driver [net_driver $net]
    if {$driver eq "" || [string match *_unit_trim_* [$driver getName]]} continue
    set gate [string match ICG* [[$driver getMaster] getName]]
    if {$kind eq "gates" ? $gate : (!$gate && [llength [register_pins $net]])} {
      lappend units $driver
    }
  }
  return $units
}
