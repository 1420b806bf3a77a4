# THROUGH-BUS CONNECTIVITY
proc passes_through {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# From an input port to the register that takes it: buffers and inverters, then the register.
proc cells_after {bterm} {
  set net [$bterm getNet]
  set cells {}
  while {$net ne "NULL" && [llength $cells] < 16} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} { return [concat $cells [list $inst]] }
      if {[passes_through $inst]} { set next $inst }
    }
    if {$next eq "NULL"} break
    lappend cells $next
    set net [pin_net $next 1]
  }
  error "no register takes [$bterm getName] through [lmap inst $cells {[$inst getMaster] getName}]"
}

# From an output port back to the register that drives it: buffers and inverters, then the register.
proc cells_before {bterm} {
  set net [$bterm getNet]
  set cells {}
  while {$net ne "NULL" && [llength $cells] < 16} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    if {[[$driver getMaster] isSequential]} { return [concat $cells [list $driver]] }
    if {![passes_through $driver]} break
    lappend cells $driver
    set net [pin_net $driver 0]
  }
  error "no register drives [$bterm getName] through [lmap inst $cells {[$inst getMaster] getName}]"
}

proc bus_ports {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "$name\\\[*\\\]" [$bterm getName]]} { lappend found $bterm }
  }
  if {![llength $found]} { error "no port $name" }
  return $found
}

# The path from a first-stage register to the given second-stage register, as {load cells}:
# the input pin that the first-stage register's output net drives, and the buffers and
# inverters between the stages, nearest the second stage first.
proc first_stage_walk {stage_two} {
  set load [$stage_two findITerm D]
  set cells {}
  for {set hops 0} {$hops < 32} {incr hops} {
    set driver NULL
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    if {[[$driver getMaster] isSequential]} { return [list $load $cells] }
    if {![passes_through $driver]} break
    lappend cells $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} { set load $iterm }
    }
  }
  error "no first-stage register drives [$stage_two getName]"
}

proc first_stage_load {stage_two} {
  return [lindex [first_stage_walk $stage_two] 0]
}

# Puts a new buffer in front of one load pin, at the given place in um, and returns it.
proc buffer_load {load master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  set driven [$load getNet]
  $load disconnect
  $load connect $net
  [$buffer findITerm A] connect $driven
  [$buffer findITerm Y] connect $net
  $buffer setLocation [acl_top_dbu $x] [acl_top_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}
